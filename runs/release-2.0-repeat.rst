Clean build of commit 31411fd on a new machine
==============================================

A fresh clone of commit ``31411fd``, with ``build/`` a link to an empty
folder and next to the locked limits, ran ``make signoff`` once on a newly
laid machine (15 cores, 47 GB, ``BACKEND_THREADS=8``), from 03:59:19. The
commits after release 2.0's ``2efc9d3`` change documents, run records and
``flow/eco.tcl``, whose hold floor stays at 0 ps by default. The CI run
(``.ci/run`` with an empty ``HOME``) ran on a second clone beside it for
the first 15 minutes.

``make signoff`` took 1 h 57 min 52 s and ended with::

    SIGNOFF PASS rtmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: failed: block-figures
    13 passed, 1 failed

The lock check passed here, because the clone sits beside the locked
limits. ``block-figures`` fails only on the pending starting utilization
(50.79%).

=====================================  ==============  ==============
Figure                                 release-2.0     This build
=====================================  ==============  ==============
Synthesized cells                      105,432         105,432
Routed cells                           115,431         115,431
Hold buffers                           6,512, 2.67%    6,512, 2.67%
Setup WNS, func SS                     +1.614 ps       +1.614 ps
Hold WNS, FF                           +2.374 ps       +2.374 ps
Workload power, TT                     94.56 mW        94.56 mW
Detailed route                         30 min 56 s     40 min 18 s
Timing ECO                             nothing to      nothing to
                                       repair          repair
=====================================  ==============  ==============

The sign-off run rewrote ``runs/signoff.csv`` with the figures already
committed. The databases of release 2.0's build are not on this machine,
so no checksums were compared. The longer detailed route is the new
machine's, with the same result.
