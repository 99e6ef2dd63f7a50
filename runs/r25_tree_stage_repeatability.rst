r25: why the compact tree stage did not repeat, and the fix
============================================================

We ran the tree stage (``flow/cts.tcl`` at 12 threads) many times from one compact placement, run r24's ``7_place.odb``, with ``CTS_DIGEST_DIR`` set. The stage then writes a digest after each of its steps: every instance (name, master, location, orientation, status) and every net (name, type, pins), each in database order. Six stages ran in scratch folders: three with the script of commit 7d2f6ad, one that also wrote the database before the mirroring step, and two that also printed the mirroring step's candidates (``set_debug_level DPL opt_mirror 1``). Nothing of this ran in a make.

Cause
-----

Every digest from the loaded placement through tree synthesis, the port buffer removal, the leaf moves, detailed placement, the SRAM leaves, the gates on the spine, the driver sizes, the leaf balance, setup repair, hold repair and the detailed placement after it was identical in all six runs. The first step whose output differed was the last one, ``optimize_mirroring``:

=====  ================================  ==========================
run    mirrored (HPWL after)             ``search_stage[246]``
=====  ================================  ==========================
1      25,765 (448,806.6 um)             R0
2      25,766 (448,807.2 um)             MY
3      25,765 (448,806.6 um)             R0
4      25,766 (448,807.2 um)             MY
5      25,765 (448,806.6 um)             R0
6      25,764 (448,806.7 um)             R0
=====  ================================  ==========================

The two runs that printed candidates found the same 61,927 candidates, with 35,988 of them in a different position of the list. The step visits its candidates in order and mirrors each one whose nets do not grow, so its result depends on that order. In OpenROAD's source (``OptimizeMirroring``), the candidates come from the nets sorted by wire length. The nets are first taken from an ``std::unordered_map`` keyed on the ``dbNet`` pointers, and nets of equal length keep that map's order. The order therefore follows the relative memory addresses of the net objects. Within a stage those addresses depend on how earlier multithreaded steps (tree synthesis, repair) allocated memory, and that changes from run to run.

Fresh loads of the database written just before the step behaved otherwise. Fifteen runs of ``optimize_mirroring`` alone on it, six at 12 threads, six at 1 thread and three with candidates printed, all gave the same orientations (25,766 mirrored), and the three printed lists were identical. In a new process the net objects are allocated in load order, so their relative addresses do not change, and the thread count plays no part. The 3:2 tree repeated in runs r19 and r23 because its ties came out the same. A fresh load of the 3:2 database before mirroring, taken from run r23's placement, gives exactly run r23's orientations (24,270 mirrored).

Fix
---

The place and tree stages now call ``repeatable_mirroring`` (``flow/common.tcl``) instead of ``optimize_mirroring``. It writes the database, runs ``optimize_mirroring`` on a fresh load in a process of its own (``flow/mirroring.tcl``, one thread, with the stage's placement padding), and copies the orientations back. It stops with an error if an instance is unknown or has moved, or if any instance is missing. The command itself is unchanged, so the figures are those of a fresh load. The cost is about 4 s a call (1.9 s for the child process on the compact tree), and the wire length is within 1 um of the in-stage results.

Checks with commit c4dc702's flow:

- Three compact tree stages from r24's placement, run side by side, give byte-identical ``8_cts.odb`` (md5 0a6c78c5...) and identical digests at every step. Their orientations are those of run 2 above (25,766 mirrored, hold cells 1,859, 2.12% of cell area, as in r24).
- The 3:2 tree stage from r23's placement gives an ``8_cts.odb`` byte-identical to r23's.
- The place stage from the stitched checkpoints gives a ``7_place.odb`` byte-identical to r23's on 3:2 and to r24's on the compact outline.

Not checked here: the whole compact flow from this tree on. That is runs r26 and r28, two clean compact builds of commit c4dc702 whose final DEFs are compared.

Outline targets
---------------

The outline checks of the same commit were run by hand on run r23's and run r24's files. ``make check-floorplan-utilization-fail`` builds a floorplan from the 3:2 settings at 55% and fails as it must::

    FAIL settings rpn_head give utilization 0.55, the target is 0.53
    FAIL core area 58592 um2 is not 60794 um2 (32221 um2 at 0.53)

``make check-floorplan-selftest`` and the compact band input fail as before, the first now on ``settings rpn_head give utilization 0.6, the target is 0.53``. The clock summary on r24's clock tables meets all 19 targets. With a copy of the compact settings at 55% it reports ``outline settings at the target`` missed, and with the floorplan's utilization changed to 55.00 in the SS table it reports ``starting utilization 55.00 within 0.5 60 MISSED``; both exit with 1.
