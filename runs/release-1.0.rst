Release 1.0
===========

Release 1.0 is commit ``3396f35``, the first to carry the figures that the
clean build of `signoff-third`_ recorded in ``runs/signoff.csv``. The clean
clone was moved to that commit, which changes no flow input, and
``signoff run signoff/rtmr.toml --release -j 14`` ran on its build. A
release run allows no open item and compares the main figures with the
record. It took 63 minutes and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rtmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group that passed in `signoff-third`_ passed again, with the same
figures: setup +8.6 ps (func, SS), hold +4.1 ps (shift, FF), 134.9 mW,
die 35,528 um2. The record group, which a recording run does not judge,
passed on all 17 of its items. ``signoff/pending`` was empty.

The hand-off views of that build (``make views``) are the release's
views: GDS, abstract LEF, Liberty at SS, TT and FF, the netlist, SPEF and
the SDC of both modes (Catboat-RTMR integration notes, section Hand-off
views).

.. _signoff-third: signoff-third.rst
