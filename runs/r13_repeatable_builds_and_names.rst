r13: repeatable builds and register names
=========================================

Two things were settled before the closing run: that a build repeats exactly at the pinned thread count, and why the rtl check of sign-off could not match about 600 registers.

Builds at one thread count
--------------------------

Runs r10 and r11 differed by a few ps (setup +13.0 against +9.8 ps at SS), and r10's stages had been built at 8 and at 12 threads across several commits. Every stage now runs at ``THREADS = 12``, the Makefile's default, in CI too. Two clean builds of commit d38ed93 through global placement, in separate folders and side by side on the machine, gave identical files at every stage:

==================== ================ ================
checkpoint           build A (md5)    build B (md5)
==================== ================ ================
``1_synth.v``        b26c671a9d03     b26c671a9d03
``2_floorplan.odb``  60f16d5e2b6f     60f16d5e2b6f
``3_pdn.odb``        c55cdaabf6de     c55cdaabf6de
``4_scan.odb``       f0d8d4740312     f0d8d4740312
``5_global_place``   acbfa7cbe440     acbfa7cbe440
==================== ================ ================

Both placements report the same figures::

    [INFO GPL-0101]    Iter: 350, overflow: 0.193, keep resizer changes at: 1, HPWL: 390375328
    worst slack max 16.8
    tns max 0.0

So the earlier spread came from mixing thread counts, not from the tools.

Register names
--------------

The rtl check of runs r08 to r11 reported 105 registers as different from the RTL, exactly element 1 of two-dimensional arrays, and 506 RTL registers as unmatched. We had listed this as a fault of the command. It was ours. Sign-off reads the RTL with every element of an unpacked array as a word of its own (``u_pointwise.product[0]`` to ``[15]``, 16 bits each). Our synthesis left the arrays to ``synth``, whose memory passes packed the words into wide rows (``product`` became two rows of 128 bits, so the netlist's ``product[1][0..15]`` was element 8) and moved the address flops of the decoder's lookup tables to the table outputs (15 anonymous flops). The names agreed and the bits behind them did not.

The synthesis script now maps the register arrays to flops right after elaboration, as sign-off does, and names the flops after their output bits before ``opt -purge``. The advised ``splitnets`` and ``rename -wire t:*DFF*`` alone changed nothing, since the names were already there and the rows behind them were wrong.

=============================== ========= ========= ============ ============== ==========
rtl check, points not proved    differs   unmatched only in RTL  only netlist   undecided
=============================== ========= ========= ============ ============== ==========
run r10 (final netlist)         105       506       441          480            1
new synthesis, global placement 0         0         0            0              0
=============================== ========= ========= ============ ============== ==========

On the placed database of the new synthesis the check proved all 8,914 registers, 104 outputs and 2,511 macro inputs in 101 s, against 1,179 s before. The synthesis grew by 28 cells. The ``tool:`` row for rtl in ``signoff/pending`` therefore goes once the closing run confirms it on the routed netlist.
