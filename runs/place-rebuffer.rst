Timing-driven global placement run time
=======================================

The first placement runs never left global placement. In each
timing-driven iteration the placer runs ``repair_design`` and then
rebuffers every signal driver of the design, one at a time, with an
incremental timing update after each. The tool's progress lines from the
run on the netlist of 05:46::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
       Iter   |    Area   | Removed | Inserted |   Pins
              |           | Buffers | Buffers  | Remaining
            0 |     +0.0% |       0 |        0 |    114548
        11400 |     -0.1% |     322 |       16 |    103148

That is about 40 ms a driver, or 80 minutes for one iteration, and there
are two. The first try, on an earlier netlist whose lane module was a
provisional wiring of the units, kept the resizer changes (the default) and
ran at the same rate. Keeping them virtual (``-keep_resize_below_overflow
0``) changed nothing. Removing the synthesis buffers first made the
``repair_design`` step slower too, because it merged them into nets of
thousands of loads.

The rebuffering skips nets marked dont_touch. Before placement, with no
wire load, 1,389 drivers had less than 250 ps of setup slack, and 10,739
less than 300 ps. The flow now marks every other net dont_touch during
global placement, together with ``scan_en`` (19,300 loads), and releases
them afterwards for the real ``repair_design``. The threshold is
``GPL_CRITICAL_SLACK_PS`` in ``flow/config.mk``.

=====================================  ==================  ==============
Run                                    Nets left to rsz    Global place
=====================================  ==================  ==============
All nets, changes kept                 about 116,000       stopped after
                                                           10 min, 10%
All nets, changes virtual              about 114,500       stopped after
                                                           8 min, 10%
Drivers under 250 ps of slack          about 1,400         317 s
=====================================  ==================  ==============

The net weighting of the timing-driven mode still sees every path, so only
the virtual buffering of nets with slack to spare is left out. Whether a
threshold of 300 ps gives a better placement was not tried.
