Catboat-RTMR runs
=================

Each row is a flow run that decided something. WNS and TNS are setup
figures at SS with ideal clocks, 5% OCV and uncertainty, from
``build/rtmr/reports`` of the run.

========================  ======  ========  ==========  ====  ========  ===  ==========  ==================================
Run                       Stage   WNS (ps)  TNS (ps)    Hold  Overflow  DRC  Area (um2)  Note
========================  ======  ========  ==========  ====  ========  ===  ==========  ==================================
`synth-first`_            synth                                              19,163      129,338 cells
`place-rebuffer`_         place                                                          Stopped in global placement
`place-reset-endpoints`_  place                                                          Stopped at the constraint check
`place-first`_            place   -121.9    -8,489.9                         19,860      Earlier RTL, no timing repair
`place-first`_            place   -57.3     -2,099.6                         20,308      Before ``repair_timing``
`place-first`_            place   +8.4      0                                20,308      After ``repair_timing``
`floorplan-check-r0`_     check                                                          Five checks failed, as intended
========================  ======  ========  ==========  ====  ========  ===  ==========  ==================================

Areas include the eight register files (2,247 um2). Hold, overflow and DRC
are empty for these runs, which end before clock tree synthesis and
routing.

.. _synth-first: synth-first.rst
.. _place-rebuffer: place-rebuffer.rst
.. _place-reset-endpoints: place-reset-endpoints.rst
.. _place-first: place-first.rst
.. _floorplan-check-r0: floorplan-check-r0.rst
