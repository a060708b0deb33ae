# Spare cells and the metal-only ECO on them

# The global placement stage sources the spare script
$(PART)/3_1_place_gp.odb $(ENGINE)/3_1_place_gp.odb: $(call sums,flow/spare_cells.tcl)
