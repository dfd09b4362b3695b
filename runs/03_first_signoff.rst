.. ============================================================================
.. 03_first_signoff.rst : first whole sign-off run and its fixes
.. ============================================================================

=====================================
Run 03: first whole sign-off run
=====================================

1. Run
======

The whole sign-off ran on the layout of run 02 (commit 5a96b96). The
layout was rebuilt once while the run was going, so the late checks read a
newer layout than the early ones, and the GDS no longer matched the
database at LVS. The run was stopped during DRC. Its findings decided the
next layout, and the run is recorded for them alone.

2. Findings
===========

The checks that failed are listed below with the cause found.

===========  ==========================================  ============================================
check        report                                      cause and fix
===========  ==========================================  ============================================
crossings    ``rst_core_n reaches ...u_icg.ENA, which    synthesis merged the scan bypass of the
             is no flip-flop`` (999 places)              reset synchronizer into an OA222 whose output
                                                         still depends on the raw pin when scan_mode
                                                         is 0; the bypass is now an instantiated AO22
crossings    2,351 unlisted crossings                    the register-port request, acknowledge,
                                                         held fields and the core reset into clk_cfg
                                                         are now listed with their schemes
slack        ``setup/func/SS: -0.029004 ns``, 70 of      the flow's final estimate read +6.3 ps on
             51,703 endpoints, posterior-lane            the same path, so sign-off's extraction is
             normalisation into ``new_list``             about 35 ps more pessimistic; repair now keeps
                                                         40 ps (placement, tree) and 45 ps (routes)
clocks       ``slew/func/TT: 126.87 ps (at most 60)``,   three soft-input SRAMs hung on one leaf, 59.5
             92 pins of ``u_llr_in``                     and 103.6 um away; each SRAM now gets its own
                                                         clock buffer beside the leaf's driver
ir           ``drop/VDD: 5.2874 %``,                     drop is 30 to 37 mV over the whole core and
             ``drop/VSS: 4.5173 %``                      at least 9 mV at the best cell, so the top
                                                         layers dominate: M7, M8 and M9 straps now at
                                                         half the pitch, M8 and M9 2 um wide
lvs          3,016,049 wires missing from the GDS        the GDS was older than the database; the
                                                         default make target now writes the GDS
mutants      25 of 30 caught (bar 26)                    the ten survivors change no output port in
                                                         any cycle (tests/bench/README.rst)
===========  ==========================================  ============================================

Passed in this run: lock, design, bench, coverage, size, placement,
structure, grid, equiv, rtl, electrical, parasitics, corners, power,
macros, constrained, exceptions, sdc, routing and gatesim. DRC did not
finish, and goals, faults, record and levels were not reached.

3. Figures
==========

The workload drew 159 mW (the ``power`` check, at the typical corner),
which is 2.6 W/mm2 over the core.
