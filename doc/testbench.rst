=======================
Junglefowl-TE testbench
=======================

The testbench (``tb/binner_tb.sv``) drives the binner at its ports alone. A primitive source
offers records on the link, a fabric model takes the AXI4 writes into a sparse memory and checks
every list, head and block against the reference model's case files (``tests/cases/``), and a
host drives the register port at ``ctrl_clk``. The SRAM models in ``tb/macros/`` record the mask
macros' writes and reads, which the latency monitor reads at all four slices. Nothing in the
bench reaches inside the design, so every run also passes on the synthesized and final netlists.

Each run is chosen by ``+test=NAME`` and ends with ``BENCH PASS`` when every check held. The
sign-off command allows twelve runs and 40 seconds in all, because gate simulation and the mutant
check repeat them; ``make bench`` prints each run's time.

Traffic and throughput runs
===========================

Write port and register runs
============================

Reset runs
==========

Monitors
========

Reset rules and the runs that cover them
========================================

Figures
=======
