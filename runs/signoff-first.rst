First whole sign-off run
========================

``signoff run signoff/rtmr.toml -j 10`` ran on the routed block of the
`rebuild-neighbour`_ run (``build/rtmr/final.odb`` and ``final.gds``, with
no ECO change), in both modes and at every corner. It took 40 minutes.

=============  ======  ================================================
Group          Result  Figure or cause
=============  ======  ================================================
lock, design   PASS
size           PASS    119,844 synthesized cells (cap 150,000)
structure      PASS    two constant and 28 unread AXI bits, listed
bench          PASS    17 of 17 items
coverage       PASS    100% of lines, 99.8% of branches
mutants        PASS    27 of 30, 20 of 20 in control
gatesim        PASS    18 of 18, on the synthesized and final netlists
equiv, rtl     PASS    601 of 59,675 RTL points rest on random cycles
crossings      PASS    reset, synchronizer and qualified schemes
placement      PASS
macros, grid   PASS
power          PASS
slack          PASS    36 of 36, func and shift at SS, TT and FF
corners        PASS
parasitics     PASS
electrical     FAIL    486 ports meet logic with no buffer
lvs            FAIL    23 M2 pieces of the database missing in the GDS
drc            FAIL    four rule classes that stock blocks do not break
=============  ======  ================================================

Port buffers
------------

The flow had no ``buffer_ports`` step, so the receive inputs reach their
capture flip-flops and the transmit flip-flops drive their pins directly::

    fail port_buffers: 486 ports meet logic with no buffer or pad between: rx_data0[0], rx_data0[100], ...

The ECO stage now adds a BUFx2_ASAP7_75t_L at every input and output port
(``buffer_ports``, 475 input and 491 output buffers) and routes the touched
nets again.

GDS wires
---------

::

    fail gds/wires: 23 wires, vias or pins of the database are missing from the GDS: on M2 at 200.634 10.377 um, ...

The GDS log holds 25 KLayout warnings of the form "Joining path (or parts
of it) because of short-edged begin or end segments" on M2. Each is a
router jog of a few nanometres with no end extension, such as
``( 214320 * ) ( 214317 * 0 )``, whose end KLayout's DEF reader drops. The
GDS step now lists every signal-wire rectangle of the database
(``flow/wires.tcl``) and adds those that the stream lacks
(``flow/add_wires.py``): 24 pieces on M2 for this layout. With that GDS,
``signoff run --only lvs`` passed 7 of 7.

DRC
---

The deck ran on 77 of the 384 windows. Sixteen rules that stock blocks also
break (40,241 markers) are not judged. Four are judged:

===========  =======  ===============================================
Rule         Markers  Text
===========  =======  ===============================================
V1.M2.EN.2   23,983   enclosure of V1 by M2 on one side, 5 nm
M3.S.6       2,213    corner-to-corner spacing of M3, 20 nm
M2.S.6       327      corner-to-corner spacing of M2, 20 nm
V1.S.3       15       corner-to-corner spacing of V1 without an M2
                      end cap, 30 nm
===========  =======  ===============================================

At the markers read, the router has stacked a VIA12 on a VIA23 from an M1
pin straight up to M3, so the only M2 is the 28 by 18 nm landing of the two
vias, with no M2 wire along it. The technology LEF that the router uses
has none of these four rules. M2 is 49% used at global route, against at
most 36% on any other layer, so the router reaches many pins from M3. This
stays open: a fix needs another detailed route, either with the rules
added to a run-time copy of the technology LEF or with less demand on M2.

.. _rebuild-neighbour: rebuild-neighbour.rst
