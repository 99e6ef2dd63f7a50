r07: first full sign-off
========================

``signoff run signoff/rpn_head.toml`` in full (every group, both modes, SS, TT and FF) on the r05 database as the flow of commit 50e2348 left it: the ECO stage only extracted and saved. It took 23 minutes and ended ``SIGNOFF FAIL`` with 19 checks passing.

================ ======== ===========================================================================
check            verdict  what it said
================ ======== ===========================================================================
lock, design,    pass     bench: ``map_cycles`` 63,580, ``pointwise_macs`` 16; coverage 100% of lines,
bench,                    99.5% of branches; mutants 90% of all and 90% in control logic
coverage, 
mutants 
size, structure  pass     59,972 cells after synthesis against the ceiling of 96,000
equiv, crossings pass     78 crossings, each with a listed scheme
clocks           pass     latency 254 ps (mean, SS), skew 51 ps, port skew 23 ps, clock slew 51 ps
corners, sdc,    pass
constrained, 
parasitics, 
placement, 
grid, macros 
slack            fail     setup met in every mode and corner (+16.7 ps at SS); hold -7.5 ps at SS and
                          -11.0 ps at FF on ``scan_in[0]`` to the first flop of chain 0, 2 endpoints
electrical       fail     13 scan enable pins of the unit clock gates, up to 384 ps against 320
gatesim          fail     every run on the final netlist: ``scan_out`` followed ungated APB flops in
                          functional mode (synthesized netlist: all 12 runs pass)
power, ir        error    the workload fails on the final netlist for the same reason
drc, lvs,        fail     9 wires missing from the GDS, M2 and V1 markers and Min_Area and
routing                   Corner_Spacing markers in the router's check: the ECO stage had saved the
                          database after extraction, which drops the router's patches. A trial on the
                          filled database, before that stage, passed routing, drc and lvs
rtl              fail     611 of 8,511 registers "differ": only element 1 of two-dimensional arrays
                          (``u_pointwise.product[1]``, ``sum_1[1]``, ``u_sorter.entry_*[1]``), while
                          equiv passes and the bench passes on the synthesized netlist
record           error    no row in ``runs/signoff.csv`` yet
================ ======== ===========================================================================

The project's own checks on the same database (``make checks``, SPEF of the final stage at both corners, one corner a session):

======================================= ========== ========== ========
figure                                  SS         FF         target
======================================= ========== ========== ========
insertion, all core sinks (max)         288.6 ps   221.7 ps   350 ps
skew, all core sinks                    48.9 ps    53.9 ps    80 ps
insertion, search SRAMs (estimate)      285.4 ps   210.5 ps
hold cells, share of cell area          2.54%      2.54%      < 10%
SLVT, share of cells                    16.96%     16.96%     <= 35%
======================================= ========== ========== ========

The scan shift simulation passed on all eight chains (1,119 flops each, 1,118 in chain 7, 257 bits each). The four-state reset simulation passed on the RTL and the synthesized netlist and failed on the layout netlist at ``scan_out``.

Fixes that followed (r08): the stitch puts an AND with ``test_mode`` at each ``scan_out``; the ECO stage saves the database before extraction; global route repairs design with a 25% slew margin and hold with a 20 ps margin.
