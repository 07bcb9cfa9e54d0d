First whole sign-off run
========================

``signoff run signoff/rtmr.toml -j 10`` ran on the routed block of the
`rebuild-neighbour`_ run (``build/rtmr/final.odb`` and ``final.gds``, with
no ECO change), in both modes and at every corner. It took 76 minutes,
most of it in the routing check.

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
routing        FAIL    41,000 min-area and corner-spacing markers
record         ERROR   no row in ``runs/signoff.csv`` yet
=============  ======  ================================================

Router patches
--------------

The routing check found no patch on any wire::

    fail rules/Min_Area/M2: 26219 in .../routing/violations.txt: _000000_ at 8.325 8.865 um, ...
    fail rules/Corner_Spacing/M3: 10475 in .../routing/violations.txt: ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage extracted parasitics and then wrote its database in the same
session, so every patch that the detailed router had added was lost before
fill and streaming. Extraction now runs in a session of its own, and the
ECO copies its input database unchanged when nothing needs repair. The
missing patches also explain the DRC markers below, which lie where a via
landing needed a patch for its enclosure or area.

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
pin straight up to M3, so the only M2 left in the GDS is the 28 by 18 nm
landing of the two vias. The router had patched such landings, and the
patches were lost in the ECO stage as described above.

.. _rebuild-neighbour: rebuild-neighbour.rst
