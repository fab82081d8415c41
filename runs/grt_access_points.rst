.. ============================================================================
.. grt_access_points.rst : global-route databases that differ in access points
.. ============================================================================

=========================
Run grt-access-points
=========================

1. Scope
========

Two clean checkouts of commit 8942e82 were built from synthesis at 8 threads
in build folders of their own (called A and B below). Every stage database up
to ``5_2_cts.odb`` was byte-identical between them, but ``5_3_grt.odb`` was
not: A held 39,402,895 bytes and B 39,402,803, with the first difference at
byte 20,332,226. The stage logs were equal apart from times, and the DEF and
the route guides written from both databases were equal too.

The runs of this record read copies of the two databases and of A's
``5_2_cts.odb`` in a folder of their own, on cores 12 to 14 at 8 threads.
Other runs shared the machine, so the times below are not those of a quiet
machine.

2. Cause
========

Dumps of every access point (position, layer, access directions, owning pin),
of the preferred access points of every instance pin, of the pin access index
of every instance and of the access points of every port pin were equal for A
and B. Each database was then read, one kind of object removed and the
database written again. With the route guides or the congestion map removed,
the difference stayed at the same byte. With the 6,992 access points removed,
A and B gave byte-identical files.

An access point also holds the list of instance pins that use it, which none
of the dump commands reads. That list was decoded from the files. In 20 of
the 6,992 points, A's list held one entry more than B's, 23 entries or
92 bytes in all, and every extra entry repeats a pin that the list already
held. The pins belong to eight cells in three places: ``_36803_``,
``_36804_``, ``_36805_`` and ``_36823_`` in the row at y = 697.41 um,
``_41338_``, ``_41546_`` and ``_41547_`` in the row at y = 602.91 um, and
``_50163_`` at (14.40, 567.00) um. The first entry that differs is shown
below for point 860, the output of ``sg13g2_inv_1``.

.. code-block:: text

   point 860  A: 1680 entries   ... 164867, 48960, 1843, 1843, 1843, 1843, 18724 ...
   point 860  B: 1679 entries   ... 164867, 48960, 1843, 1843, 1843, 18724 ...
   pin 1843 = _36805_/Y (sg13g2_inv_1)

The first 1,646 entries of that list are in ascending order and equal in A
and B. They come from the full pin access at the start of the stage. The
entries after them are added by the router's incremental pin access. Once
``pin_access`` has run, the session keeps the router's model of the pins, and
every cell that later moves, is added or changes size (repair, legalization,
port buffers, antenna diodes) is marked for an update. The next incremental
global route updates those cells and their neighbours in the row and writes
their access points back, appending each pin to the point's list without
looking for an entry that is already there. In one such update ``_36805_/Y``
was written four times in A and three times in B. The positions of the
points and the preferred point of every pin came out the same, so only the
count of repeats differs, and that count depends on the order in which the
update walks the marked cells, which is not fixed between runs.

The table below lists the shorter sessions that were run twice from
``5_2_cts.odb`` at 8 threads. Each repeated byte for byte, so the varying
count was not reproduced outside the stage. It arises after the first
incremental route, in the timing repair, the second legalization or the
antenna repair.

=================================================  ===============  ========
Session                                            Database bytes   Result
=================================================  ===============  ========
``pin_access``                                     24,536,944       same
``pin_access``, global route                       38,868,568       same
and 132 cells moved, legalized, routed again       38,887,436       same
``pin_access``, global route, ``repair_design``    38,898,954       same
and legalized, port buffers, routed again          38,919,909       same
=================================================  ===============  ========

3. Fix
======

The fix is to destroy every access point in ``grt.tcl`` just before the
database is written. It is not in the flow of release 1.2, whose layout was
built before the cause was found, because the stored points differ only in
bookkeeping and every later stage of the two clean clones came out the same
(run release-1.2). It goes into the flow with the next rebuild. The detailed-routing stage runs ``detailed_route`` without
``-no_pin_access``, so it computes all access points again and does not read
the stored ones. Removing the points from A's and B's ``5_3_grt.odb`` took
0.2 s and gave byte-identical files
(SHA-256 ``5b888d45bd9356d021da29ce66ef4a7df23f913979a4218b1a4cf5708c9fb996``).

The table below compares a full ``pin_access`` (the router's first step) on
the databases before and after the fix.

==========================  ===============  ===============  ===============
Input of ``pin_access``     Access points    Size (bytes)     A against B
==========================  ===============  ===============  ===============
``5_3_grt.odb``, as built   7,760            39,436,411       same
``5_3_grt.odb``, fixed      6,992            39,395,707       same input
==========================  ===============  ===============  ===============

On the database as built, the full pass replaces the points of the instance
pins but keeps the 384 points of the port pins, and adds a second set, so
that every port pin has each of its points twice. The preferred point of
every instance pin is the same in both rows of the table. With the fix, the
routing stage's database loses the 384 repeated port points and changes its
bytes against the release-1.1 flow.

The routing stage was then run at 8 threads on clone A's ``5_3_grt.odb``
with every access point destroyed, as the fix would write it. Its
``5_4_route.odb`` wrote a DEF identical to that of the release build, so the
fix leaves the routed layout as it is, and only the stored access points of
the later databases change.

4. Not checked
==============

The stage itself was not rebuilt twice with the fix, and the stages after
routing were not run on the fixed database. Whether the incremental repeats
depend on the thread count was not settled.
