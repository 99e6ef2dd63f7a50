r26: a clean compact build of the release 2.1 commit
=====================================================

``make compact-gds THREADS=12`` of commit c4dc702 (release 2.1) in a fresh clone with an empty build folder, 40.8 minutes from the patched sources to the GDS. CI (``.ci/run`` of the same commit in another clone) ran beside it for its first 15 minutes, through the compact flow's global route. No sign-off or other detailed route ran beside it. It was the first of the three release runs, and the first of the clean compact builds whose final DEFs are compared. No make printed an "overriding recipe" warning.

::

    place   mirroring: 23717 instances take the orientation of a fresh load
    cts     mirroring: 25766 instances take the orientation of a fresh load
    final   worst slack max 23.9 (flow timing, SS)
    sha256  455d9e47445f4b56644a2a9e9f1521d38255daac64e50227ddb8c4d03efe4fe3  build/rpn_head_compact/final/rpn_head.def

The placement checkpoint is byte-identical to run r24's, and the tree checkpoint to the three tree stages of run r25, so the mirroring fix held in a whole build under load.

The final DEF is byte-identical to that of run r28 (``make signoff-compact`` of the same commit in another clone), and to that of run r29, the same make on a replaced machine. The placement and tree checkpoints and the synthesized netlist of r26 and r28 are identical too (r26's build folder was lost with the earlier machine before r29 ended, so r29 is compared by its DEF only). The checkpoints from global routing on differ between r26 and r28 by 428 to 436 bytes each while the DEF written from them is the same, so the DEF, not the checkpoint, is what a build is compared by.
