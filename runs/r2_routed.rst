.. ----------------------------------------------------------------------------
.. r2_routed.rst    Detailed routing and GDS, first pass
.. ----------------------------------------------------------------------------

###########################
R2: Routed Slice
###########################

R2 takes R1 through detailed routing, fill and the GDS (``make final``,
eight threads, with CI and other runs on the machine at the same time).
Detailed routing took 70 minutes and 30 GB at its peak, and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31838.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 4347.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 2936.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.

Most of the early markers were end-of-line keep-outs and spacing on M2 at
cell pins. Signal wire lies on M2 to M7 (560 mm in all, 4.6 mm on M7) and
nothing but the grid on M8 and M9.

The final report stopped after extraction on the first attempt, because the
platform gives M8 and M9 no resistance:

.. code-block:: text

   [ERROR PSM-0021] Resistance map constains invalid values.

flow/final_report_pre.tcl now sets their sheet resistance from the
extraction rules before that step. The GDS (6_final.gds) was merged from the
final DEF; the routed picture is runs/routed.png (M3 to M6 shown).
