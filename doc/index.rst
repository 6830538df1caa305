.. =====================================================================
.. index.rst
.. Contents of the gateway documentation
.. =====================================================================

===================================
Scratchpad Gateway: Documentation
===================================

The scratchpad gateway exposes one cluster's 64 KiB remote-shared L1 region
to the other clusters of its group, in eight bank slices on a switched supply
under an always-on top. Its documents are listed in the following table, in
the order in which a new reader would take them.

=============================================== ==========================================
Document                                        Content
=============================================== ==========================================
Scratchpad Gateway: Specification               design, data flow, ordering and fence,
                                                clocks, resets, power, BIST, test,
                                                floorplan and budgets
Scratchpad Gateway: Interface Reference         ports, registers and behaviour at the
                                                boundary of both levels, from which the
                                                design is verified
Scratchpad Gateway: Constraints                 clocks, modes, port budgets and
                                                exceptions of both levels
Scratchpad Gateway: Design Review               faults found in the architecture, their
                                                fixes, the tests that cover them and
                                                their status
Model Checking of the Ordering Table and Fence  Murphi models of the ordering table and
                                                fence, their results, decisions and
                                                bench cases
Scratchpad Gateway: Integration Notes           release run, hand-off views, supplies,
                                                bumps and drop, clocks, resets, power
                                                control, software sequences, test hookup
                                                and known limits
Gateway Testbench: Plan                         testbench runs, cases and printed figures
Scratchpad Gateway: Runs                        table and records of the layout runs
=============================================== ==========================================
