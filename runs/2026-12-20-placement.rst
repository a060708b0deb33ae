Placement of both levels at 12 contexts
=======================================

Both levels were built from synthesis through floorplan, scan swap, global placement with scan stitching and
detailed placement with ``make place BUILD=build/placement-run THREADS=6`` on the RTL of commit 905ef93 (the bench-only
commits up to 45b406b change nothing that the flow reads).
Timing is at SS with the functional constraints, ideal clocks, scan flops, the clock gates, 5% OCV derates (10% on the
SRAMs) and the 33 ps setup uncertainty.
The target at placement is a setup WNS no worse than -56 ps (5% of the period).

================ ================= ========== =========== ====== ======== ===================== ===============
Level            Outline (um)      Logic      Setup WNS   TNS    Hold WNS Trial route overflow  Utilisation
================ ================= ========== =========== ====== ======== ===================== ===============
obe_partition    128.79 x 193.32   43,151     +87.7 ps    0      +28.6 ps 0                     54.0% at floorplan
obe_engine       294.03 x 400.68   20,504     +71.6 ps    0      +30.4 ps 0                     \-
================ ================= ========== =========== ====== ======== ===================== ===============

The engine is placed on the partition's abstract (LEF and a timing view written from the placed partition with ideal
clocks), so paths inside the partitions are not in its figure.

Worst paths
-----------

The partition's worst path runs from a walk context's update register through 16 levels of the walk compare into the
context's previous-row register::

    Startpoint: u_contexts.g_context[11].u_context.update[11]
    Endpoint: u_contexts.g_context[11].u_context.previous_row[80]
                                  87.7   slack (MET)

The engine's worst path is the carry of a 32-bit event counter::

    Startpoint: u_top_counters.updates[3]
    Endpoint: u_top_counters.updates[30]
                                  71.6   slack (MET)

Earlier runs of the afternoon on changing RTL read +19.6 to +112 ps for the partition and -8.9 to +79 ps for the
engine.
The -8.9 ps path ran from ``tob_tready`` (500 ps outside) into every entry of the output buffer, and was removed by
giving ``tob_tx`` an output register with a three-entry store behind it (commit 758a883).

Not checked at this stage
-------------------------

Hold is judged after the clock tree.
The trial global route of the engine started with 12,795 overflowing tracks and ended with none, its tightest spot at
113% in the spine beside the channel.
