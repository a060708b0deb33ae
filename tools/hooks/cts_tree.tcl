# Partition clock tree options of laypnr

# Bound the skew, which the builder would otherwise spend on timing, and keep the root gate a single cell
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones
