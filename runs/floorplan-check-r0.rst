Floorplan check on a bad database
=================================

``scripts/check_floorplan.tcl`` was run on a scratch copy of the placed
database in which the correction buffer of lane 0 had been turned from MY to
R0, to see that the check fails. R0 turns the macro about its origin, so it
also lands on the rows to its west. The check printed::

    FAIL  gen_lane\[0\].lane_pipe.corr_buffer.memory.macro orientation R0 (MY)
    FAIL  gen_lane\[0\].lane_pipe.corr_buffer.memory.macro keeps 2 um clear of rows (132 rows inside)
    FAIL  gen_lane\[0\].lane_pipe.corr_buffer.memory.macro channel 5.28 um (at least 10)
    FAIL  gen_lane\[1\].lane_pipe.corr_buffer.memory.macro channel 5.28 um (at least 10)
    FAIL  1499 cells inside a register file halo (0)
    check_floorplan: 5 checks failed

and exited with status 1. On the database as placed by the flow every check
passed, with exit status 0.

=========================  ================  ==============
Database                   Failed checks     Exit status
=========================  ================  ==============
``5_place.odb``            0                 0
Copy with one macro at R0  5                 1
=========================  ================  ==============

The first version of the check counted the VDD and VSS pins on M9 as
signal pins off their side and above M7, and measured channels only
between macros that overlap vertically, which gave 48 um between a
correction buffer and its lane's deskew buffer in place of the 12 um
between the two columns. Both were corrected before this run.
