Unconstrained reset synchronizer inputs
=======================================

The first placement run that got past global placement stopped at the
constraint check after the chains were stitched::

    Warning: There are 6 unconstrained endpoints.
      axi_reset_sync.stage[0]$_DFF_P_/D
      core_reset_sync.stage[0]$_DFF_P_/D
      gen_lane[0].rx_reset_sync.stage[0]$_DFF_P_/D
      ...
    Error: place.tcl, 84 place: the constraints leave the design incompletely timed

The reset ports had a ``set_max_delay -from`` and a false hold path, but no
input delay. Without an arrival at the port, OpenSTA starts no path there,
so the bound was never applied and the first stage of each reset
synchronizer counted as unconstrained. The early sign-off had passed the
same SDC, with the note that these ports are timed by ``set_max_delay``
alone.

Each reset port now also has ``set_input_delay 0`` on its own domain clock.
The bound of 941 ps still replaces the setup check, and hold stays cut.

=====================================  ===========  ===========
Check                                  Before       After
=====================================  ===========  ===========
``check_setup`` unconstrained          6            0
Early sign-off (``4_scan.odb``)        PARTIAL      PARTIAL
Reset path to ``core_reset_sync``      untimed      900.8 ps
                                                    to spare
=====================================  ===========  ===========

A second run then stopped in ``check_power_grid``, which reported every
cell as unconnected because it ran before detailed placement had put the
cells on their rows. The check now runs after legalization.
