r12: P = 12 against P = 16, measured
====================================

The choice of P in r01 rested on an estimate: that the realignment which P = 12 needs would add back about as many cells as four fewer MACs save. We built P = 12 and synthesized the full design at both values, on commit d38ed93 (the P = 16 numbers are from that commit, the P = 12 numbers from a copy of it with ``P = 12`` in ``rpn_pkg``). Synthesis is the flow's own (``make synth``, flat, about 50 s).

The datapath
------------

The pointwise unit now treats the weight and plane word streams as byte streams of 1,920 bytes a position and takes P bytes of each a cycle. The adder tree sums quads of four lanes and splits them where an output channel ends inside a cycle, so one description serves P = 12 and P = 16. The weight memory layout of the interface is unchanged.

At P = 12 the unit reads three words in every four cycles, holds the previous word of each stream and registers a 12-byte select of the held and the arriving word ahead of the multipliers. Only bytes 4 to 15 of a held word are ever used, so synthesis keeps 96 of its 128 flops. The realignment is therefore 384 flops (96 held and 96 selected on each stream) and 192 four-way byte selects. A first version without the select register mapped to 65,600 cells, because the select then sat in the multipliers' one-cycle path and the mapping grew to meet it.

Results
-------

Both builds pass all 12 bench runs (``signoff run --only lock,design,bench``). The bench measures the map interval and P from the timing of the ports.

====================================== ============ ============
figure                                 P = 16       P = 12
====================================== ============ ============
cells after synthesis                  59,675       59,841
flops                                  8,890        9,190
cell area (um2, macros excluded)       7,641        7,662
pointwise unit alone, cells            17,983       16,437
``map_cycles`` (bench, workload)       63,580       75,140
``pointwise_macs`` (bench)             16           12
====================================== ============ ============

The unit on its own is 1,546 cells smaller at P = 12, but the full design is 166 cells larger. The full design is mapped by one ABC run, and its result moves by several hundred cells with changes far from the cells that changed: in a synthesis that kept the hierarchy, the correlation array, whose RTL is the same in both builds, came out at 18,936 cells in one and 18,197 in the other. The difference between the two full counts is within that spread, so neither P comes materially nearer the 48,000 estimate.

Decision
--------

P stays at 16, whose full synthesized count (59,675) is the nearer of the two to 48,000, and which gives 18% more throughput with no realignment in the datapath. P = 15 was not built. Its 16 word offsets would need a 16-way select on every byte lane, more than P = 12's four-way select, to save one MAC in sixteen. The P = 12 branch of the unit stays in the RTL behind the package parameter, and was run once, in this record. It is not part of CI or sign-off.

The planned size is now 59,675 cells at P = 16, 24% over the 48,000 estimate, and the outline follows from it (3:2 at 53%, Plan of rpn_head, Floorplan).
