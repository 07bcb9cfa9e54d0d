Port buffers as an ECO on the routed block
==========================================

The first whole sign-off run failed ``electrical`` on 486 ports that meet
logic with no buffer (`signoff-first`_). This run tried to add the buffers
in the ECO stage, on ``build/rtmr/8_route.odb``, and stopped.

``buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L`` inserted
475 input and 491 output buffers at the ports. Legalizing them moved
neighbouring cells by up to 11.8 um, because the rows along the west and
east edges are full. From ``build/rtmr/logs/eco_func.log``::

    [INFO RSZ-0027] Inserted 475 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 491 BUFx2_ASAP7_75t_L output buffers.
    max displacement           11.8 u
    eco: func ports 4934 nets touched, 3968 wires removed
    [ERROR DRT-1231] Pin gen_lane\[2\].lane_pipe.rx_fifo.g_entry\[0\].stored\[18\]$_DFF_P_/SE does not have access point

The wires of every net on a moved or new cell were removed, but the wires
of untouched nets still covered every access point of a moved flip-flop's
SE pin, so the incremental detailed route stopped after 10 minutes of pin
access. The incremental global route before it took 12 minutes.

The port-buffer step was taken out of the ECO stage again, and the block
was finished from the unchanged routed database. The buffers belong in
placement, ahead of global placement, where they cost no rerouting. That
needs a new run from placement and is listed as open.

.. _signoff-first: signoff-first.rst
