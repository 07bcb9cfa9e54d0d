Catboat-RTMR runs
=================

Each row is a flow run that decided something. WNS and TNS are setup
figures at SS with ideal clocks, 5% OCV and uncertainty, from
``build/rtmr/reports`` of the run.        

========================  =======  ========  ==========  ========  ========  ======  ==========  ==================================
Run                       Stage    WNS (ps)  TNS (ps)    Hold      Overflow  DRC     Area (um2)  Note
========================  =======  ========  ==========  ========  ========  ======  ==========  ==================================
`synth-first`_            synth                                                      19,163      129,338 cells
`place-rebuffer`_         place                                                                  Stopped in global placement
`place-reset-endpoints`_  place                                                                  Stopped at the constraint check
`place-first`_            place    -121.9    -8,489.9                                19,860      Earlier RTL, no timing repair
`place-first`_            place    -57.3     -2,099.6                                20,308      Before ``repair_timing``
`place-first`_            place    +8.4      0                                       20,308      After ``repair_timing``
`floorplan-check-r0`_     check                                                                  Five checks failed, as intended
`cts-sram-clock`_         cts      +0.6      0           -177.5                                  Register files on own buffers
`cts-balance`_            cts      +0.6      0           -177.5                                  Six trees 291 to 300 ps at SS
`grt-first`_              grt      -9.1      -9.1        -177.1    0                 20,933      Hold misses on port paths only
`route-first`_            route                                              0                   67 min, 414,435 fillers
`rebuild-neighbour`_      place    +7.1      0                                                   -66.8 ps before repair
`rebuild-neighbour`_      cts      +1.0      0           +5.0                                    Trees 252 to 289 ps at SS
`rebuild-neighbour`_      grt      +4.5      0           +5.0      0                 21,158
`rebuild-neighbour`_      route    +29.4     0           +1.1                0                   Extracted, 81 min
`signoff-first`_          signoff                                            26,538              Slack passes, three groups fail
`signoff-second`_         signoff  +29.5     0           +1.1                0       21,011      Only port_buffers fails
`eco-ports`_              eco                                                                    Stopped on DRT-1231
`checks-bad-inputs`_      check                                                                  Every check failed, as intended
`rebuild-port-buffers`_   place    +7.0      0                                                   1,021 port buffers, clean build
`rebuild-port-buffers`_   cts      -10.6     -45.5       +12.0                                   Hold margin 12 ps, 3.46% buffers
`rebuild-port-buffers`_   grt      -0.7      -0.9        +12.0     0                 21,155
`rebuild-port-buffers`_   route    +9.7      0           +6.0                0                   Extracted, 80 min
`signoff-third`_          signoff  +8.6      0           +4.1                0       21,008      SIGNOFF PASS, clean build
`release-1.0`_            release  +8.6      0           +4.1                0       21,008      SIGNOFF PASS, record compared
`tree-repeat`_            cts                                                                    Tree stage twice, bit for bit equal
`eco-1.1`_                eco                                                                    Attempts 1 to 4 stopped on DRT-1231
`eco-1.1`_                eco                                                                    Attempt 5 cut off with its machine
`eco-1.1`_                eco      +1.5      0           +6.7                0                   ECO routed, 104 cells added
`signoff-1.1`_            signoff  +6.0      0           +4.0                0       21,008      SIGNOFF PASS, release 1.0 rebuilt
`signoff-1.1`_            signoff  +1.5      0           +4.7                0       21,013      FAIL: equiv, 134 registers
`release-1.1`_            eco      +3.8      0           +7.0                0                   ECO on the named build's database
`release-1.1`_            signoff  +8.6      0           +4.1                0       21,008      SIGNOFF PASS, release 1.0 rebuilt
`release-1.1`_            signoff  +3.8      0           +5.3                0       21,013      OPEN: equiv, 21 undecided, tool row
`power-breakdown`_        power                                                                  134.9 mW of release 1.0 split
`synth-gated`_            synth                                                      16,937      Gated RTL, 103,715 cells, 179 gates
`place-gated`_            place    +3.0      0                                                   Outline held, 50.1% at start
`place-gated`_            place    +13.7     0                                                   Gate reset copy, enables +73.8
`cts-gated`_              cts      -6.1      -51.4       +12.0                                   core_clk 352.7 ps at SS, over 300
`cts-gated`_              grt      -2.2      -10.3       +11.4     0                             Earlier gated netlist
`tree-gates`_             cts      -18.9     -165.5      +12.0                                   core_clk 312.0 ps, skew 50.8 ps
`tree-gates`_             grt      -1.5      -2.4        +12.0     0                             Padding taken off core_clk
`defects-2.0`_            synth                                                      17,163      105,432 cells, 183 gates
`defects-2.0`_            place    +1.4      0                                                   Mended RTL, 56.2% placed
`signoff-gated`_          cts      -10.9     -376.8      +12.0                                   Pin buffers, core_clk 330.6 ps
`signoff-gated`_          grt      -1.7      -2.5        +11.7     0
`signoff-gated`_          route                                              0                   34 min
`signoff-gated`_          signoff                                            0       20,012      FAIL: setup, ECO hold padding
`signoff-gated`_          signoff  +1.6      0           +2.4                0       19,998      SIGNOFF PASS, 94.56 mW
`release-2.0`_            signoff  +1.6      0           +2.4                0       19,998      SIGNOFF PASS, clean build
`release-2.0`_            release  +1.6      0           +2.4                0       19,998      SIGNOFF PASS, record compared
`eco-hold-floor`_         eco                            +2.4                0                   Hold floor 6 ps, worst path unmoved
`release-2.0-repeat`_     signoff  +1.6      0           +2.4                0       19,998      SIGNOFF PASS, new machine
`eco-hold-floor-2`_       eco      -12.5     -100.7      +9.3                0                   Repair to 12 ps, port setup lost
`eco-hold-floor-2`_       eco      +1.6      0           +7.2                0                   Repair to the 6 ps floor
`release-2.1`_            signoff  +1.6      0           +7.2                0       19,999      SIGNOFF PASS, hold floor 6 ps
`release-2.1`_            release  +1.6      0           +7.2                0       19,999      SIGNOFF PASS, record compared
========================  =======  ========  ==========  ========  ========  ======  ==========  ==================================

Areas include the eight register files (2,247 um2). Hold, overflow and DRC
are empty for the runs that end before clock tree synthesis and routing.
From clock tree synthesis on, WNS and TNS are taken with propagated clocks
and Hold is the worst hold slack at FF. For sign-off runs, DRC counts the
judged markers of the sampled windows. ``runs/signoff.csv`` is written by
``signoff run --record`` and holds the figures of the last whole run.

.. _synth-first: synth-first.rst
.. _place-rebuffer: place-rebuffer.rst
.. _place-reset-endpoints: place-reset-endpoints.rst
.. _place-first: place-first.rst
.. _floorplan-check-r0: floorplan-check-r0.rst
.. _cts-sram-clock: cts-sram-clock.rst
.. _cts-balance: cts-balance.rst
.. _grt-first: grt-first.rst
.. _route-first: route-first.rst
.. _rebuild-neighbour: rebuild-neighbour.rst
.. _release-1.1: release-1.1.rst
.. _signoff-first: signoff-first.rst
.. _eco-ports: eco-ports.rst
.. _signoff-second: signoff-second.rst
.. _checks-bad-inputs: checks-bad-inputs.rst
.. _rebuild-port-buffers: rebuild-port-buffers.rst
.. _signoff-third: signoff-third.rst
.. _release-1.0: release-1.0.rst
.. _tree-repeat: tree-repeat.rst
.. _eco-1.1: eco-1.1.rst
.. _signoff-1.1: signoff-1.1.rst
.. _power-breakdown: power-breakdown.rst
.. _synth-gated: synth-gated.rst
.. _place-gated: place-gated.rst
.. _cts-gated: cts-gated.rst
.. _tree-gates: tree-gates.rst
.. _defects-2.0: defects-2.0.rst
.. _signoff-gated: signoff-gated.rst
.. _release-2.0: release-2.0.rst
.. _eco-hold-floor: eco-hold-floor.rst
.. _release-2.0-repeat: release-2.0-repeat.rst
.. _eco-hold-floor-2: eco-hold-floor-2.rst
.. _release-2.1: release-2.1.rst
