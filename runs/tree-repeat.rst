Clock tree stage repeated from one placed database
===================================================

A second clean-checkout ``make signoff`` of release 1.0, on another host
with 15 cores, placed the block exactly as the release build did, but from
the clock tree stage on its figures differed a little (hold TNS at FF before
tree repair -36,193.0 ps against -36,196.0 ps, 9,138 hold buffers against
9,137, sign-off setup at SS +6.0 ps against +8.6 ps).

To find whether the stage itself varies, the tree stage (``make
build/tree-X/6_cts.odb`` with ``RTMR_OUT=build/tree-X``, the released
settings and eight threads) was run twice on this machine from a copy of
the release build's ``5_place.odb``, one run after the other.

=========================  ==================  ==================  ==================
Database                   Release build       Run a               Run b
=========================  ==================  ==================  ==================
``6_1_tree.odb`` (SHA-256)  ``4c4e5343...``     ``4c4e5343...``     ``4c4e5343...``
``6_cts.odb`` (SHA-256)     ``67717206...``     ``67717206...``     ``67717206...``
Wall time (stage)          19 min              19 min 38 s         23 min 43 s
=========================  ==================  ==================  ==================

Both runs wrote databases that are bit for bit equal to each other and to
the release build, and their logs give the same figures::

    cts: before repair fast setup WNS 177.9 ps TNS 0.0 ps, hold WNS -84.8 ps TNS -36196.0 ps
    cts: repaired slow setup WNS -10.6 ps TNS -45.5 ps, hold WNS 29.2 ps TNS 0.0 ps

At a fixed thread count the stage repeats exactly on one host, so the
spread between the two clean builds comes from the host. Both hosts run
the same tool binaries; the floating-point results of the math library
can differ between processors (this machine reports an Intel Xeon at
2.00 GHz with AVX-512 and FMA), which is the likely cause, but the other
host was not available here to prove it. The wall times differ with the
load that other jobs put on the machine, not with the result.

The README gives the figures of the build that release 1.0 names and the
spread seen between the two clean builds.

A third machine
---------------

The clean build of release 1.1 (`signoff-1.1`_) rebuilt release 1.0 from
an empty ``build/`` on another machine of the same kind (an Intel Xeon at
2.00 GHz, family 6 model 85 stepping 4, with AVX-512 and FMA, Debian
13.6). Its placement gave the same figures as the release build, but its
``6_1_tree.odb`` differs (SHA-256 ``d80a6dbe...``), and from the tree on
it gave the figures of the clean run of ``07af79b``, not those of the
release build::

    cts: before repair fast setup WNS 177.9 ps TNS 0.0 ps, hold WNS -84.8 ps TNS -36193.0 ps
    cts: hold buffers 8907, 649.3 um2, 3.46% of standard-cell area
    eco: func routed slow setup WNS 6.8 ps TNS 0.0 ps, hold WNS 25.5 ps TNS 0.0 ps
    finish: hold buffers 9138, 666.2 um2, 3.55% of standard-cell area
    views: FF setup WNS 193.8 ps, hold WNS 6.9 ps
    views: SS setup WNS 11.2 ps, hold WNS 6.5 ps
    views: TT setup WNS 138.8 ps, hold WNS 10.3 ps

So two later machines agree with each other and differ from the machine
of the release build, which fits a host dependence of the tree stage; the
machines' software versions beyond those of the tools were not recorded,
so which difference matters is not known.

.. _signoff-1.1: signoff-1.1.rst

