.. ----------------------------------------------------------------------------
.. p1_first_synthesis.rst    First synthesis and the engine count
.. ----------------------------------------------------------------------------

###########################
P1, P2: First Synthesis
###########################

The first full synthesis (ORFS, WC corner, LVT then SLVT, flop names kept)
was run at the planned three engines, floorplanned on the plan's outline
scaled to its area, and placed. It came out far above the planned 50,000
cells:

.. code-block:: text

       90060 2.12E+04 cells
   Chip area for module '\oeiras_xsf': 21237.912560
     of which used for sequential elements: 3557.490840 (16.75%)

The cipher alone took about 37,300 cells at E = 3 in a unit synthesis, each
engine about 9,350 with its buffer slots and tweak logic, and the rest of the
slice about 50,000 (12,179 flops in all). The engine count is the only size
parameter, so it was set to 2, the value nearest 50,000 cells. At two
engines a 4,096 + 64 encrypted sector takes 1,852 cycles in the plan and
1,850 in the testbench, within the 2,010 cycles that the specification
allows at that count.

The following table compares the two placements. Both are at SS with ideal
clocks; P2 still used the outline sized for three engines.

==========================  ==============  ==============
Figure                      P1 (E = 3)      P2 (E = 2)
==========================  ==============  ==============
Cells after synthesis       90,060          76,037
Cell area (um2, no SRAMs)   10,800          9,253
Core (um)                   226.4 x 187.9   226.4 x 187.9
Placed utilization          52.2%           48.7%
Setup WNS (ps)              +80.0           +83.2
Stage-A worst slack (ps)    +245.2          +246.8
SLVT share of cells         3.8%            2.7%
Hold WNS at FF (ps)         -16.0           -16.0
==========================  ==============  ==============

The outline was then derived again from P2's cell area (doc/spec.rst,
section 5), which gave the core of run P3. The cell count stays about 50%
over the plan's estimate. The ingress (about 2,700 flops, 512 of them a key
buffer that makes key writes atomic) and the egress are larger than the
plan assumed, and no area recovery has been tried yet.
