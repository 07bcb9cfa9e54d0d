First synthesis
===============

The first synthesis of the complete RTL ran through ORFS at the SS corner
with an empty adder map, ``SYNTH_ARGS = -noabc``, LVT, RVT and SLVT cells
(LVT first) and DFFHQx4 and DFFLQx4 barred, so that every flip-flop has a
scan twin. ``SOLVERS_PER_LANE`` was 1.

From ``build/rtmr/reports/synth_stat.txt``::

      129338 1.92E+04 cells
      Chip area for module '\rtmr': 19163.044940

Synthesis took 7 min 14 s, of which ABC took about 5 min.

==========================  ===========  ==============================
Figure                      Result       Reference
==========================  ===========  ==============================
Cells                       129,338      50,000 estimated, 150,000 cap
Cell area with SRAMs        19,163 um2   9,747 um2 estimated
SLVT share                  11.6%        28% at most
RVT share                   71.9%
==========================  ===========  ==============================

The block is 2.6 times the estimate in cells and about twice in area. The
flip-flops alone are about 19,300, of which 3,072 hold the receive FIFO
words and 448 capture the receive ports. The count stays under the locked
cap of 150,000, so the floorplan was sized from the synthesized area at 54%
as planned, which gave a die of about 232 x 155 um in place of the planned
165 x 110 um.

``SOLVERS_PER_LANE`` stays at 1. A second solver per lane only adds cells,
so 1 is the setting nearest 50,000. The setting of 2 was not synthesized.

ABC chose RVT for most gates even though LVT is listed first, because the
three flavours share their areas and ABC maps for delay only on the critical
cones. The resizer may still move cells to SLVT later, so the share must be
measured again on the routed block.

Later syntheses of the evolving RTL gave between 119,793 and 124,663 cells.
