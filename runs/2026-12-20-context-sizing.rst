Context sizing from the first synthesis
=======================================

The first synthesis of the complete RTL (commit 8745ca9, 16 walk contexts) gave 56,415 logic cells for the
partition, 2.35 times the estimate of 24,000, and 20,621 for the top, against 16,000.
The plan sets ``WALK_CONTEXTS`` within 12 to 16 to come nearest the partition estimate, so the partition was
synthesised at 12, 14 and 16 contexts (``make synth-walk-contexts``, SS, flat, registers kept, same polarity).

=========== =========== ======= ========== ================= ==============
Contexts    Logic cells Flops   Area (um2) Report WNS (ps)   Outline (um)
=========== =========== ======= ========== ================= ==============
12          44,885      9,062   12,616     -50.3             128.6 x 193.0
14          50,597      9,947   13,315     -85.3             132.3 x 198.4
16          56,415      10,836  14,001     -35.3             135.7 x 203.6
=========== =========== ======= ========== ================= ==============

Areas include the 6,192 um2 of the macros' Liberty area.
The report's slack is with ideal clocks and wires by fan-out, before buffering, and the differences between the
three are within the noise of that estimate.

Each context costs about 2,880 logic cells and 444 flops, and the rest of the partition about 10,300 cells.
The estimate would need about five contexts, outside the legal range.
The flops are the cause: about 9,000 at 12 contexts against the plan's 6,800, each walk context holding its update,
the previous hop's row and the current row, and ASAP7 flops having only an inverted output, so same-polarity mapping
adds an inverter a flop (8,918 inverters at 12).

``WALK_CONTEXTS`` was set to 12 (commit 554ed8d), which also keeps the partition under the planned 48,000 cells
without the sign-off allowance of 1.5 times.
The planned outlines were corrected in the plan, section Sizing.
The partition's rate goal scales with the contexts (375 updates per 1,000 cycles at 12), and the bench measured 556
at 12 contexts on the same day.
