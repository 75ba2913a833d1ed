..
   -----------------------------------------------------------------------------
   run21.rst
   Record of run21: stepping A0 rebuilt and checked against release 1.2's digests
   -----------------------------------------------------------------------------

############################################################
Run run21: stepping A0 rebuilt against release 1.2's digests
############################################################

Run21 rebuilt stepping A0 of both revisions with ``make a1-digests`` (``make final eco`` and then
``make gds-digests-check``) in a clean clone of ``3c0b3fd`` with an empty build folder, at the
flow's pinned 8 threads. ``3c0b3fd`` holds release 1.2's flow (``b8c7e91``): no stage input
differs. Scratch metal ECO sessions and sign-off runs of stepping A1 ran beside it. It was not a
sign-off run and is not a release.

At the base's final report the machine's disk filled (the scratch builds of earlier sessions and
of this one), and the report stopped writing ``6_final.odb`` (``basic_ios::clear: iostream error``).
Every earlier stage had finished; their databases and parasitics were whole (sizes as release
1.2's, the repeater stage's parasitics ending on ``*END``). Old scratch folders were removed and
``make a1-digests`` was given again in the same build folder: make reran only the final stage (its
stage sums unchanged), then the ECO revision and the digest check.

Result
======

+----------+----------------------------------------------------------------------------+
| Revision | ``make gds-digests-check``                                                 |
+==========+============================================================================+
| Base     | PASS: 51 layers, 105,374,894 shapes, match ``signoff/digests/base.json``   |
+----------+----------------------------------------------------------------------------+
| ECO      | PASS: 51 layers, 105,350,921 shapes, match ``signoff/digests/eco.json``    |
+----------+----------------------------------------------------------------------------+

So a rebuild of A0 in another session and another clone, at the same thread count and tool
versions, repeats release 1.2's layout layer for layer, as the A1 run needs (review case E2). The
check's failing path was seen in an earlier session on a GDS with one met2 path moved 10 nm.

Run time
========

Wall-clock time by stage, with the scratch runs beside it: synthesis 2 min, floorplan 1.5,
placement 11, tree 6.5, global route 14, detailed route 61, repair rounds 86, balancing 21,
repeaters 12; then, after the stop, final report and GDS of the base, the ECO revision and both
digest checks 28.5 min. In all some 4 h 10 min from an empty folder to the digest check.
