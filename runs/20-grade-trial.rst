The 1.2 GHz grade: trial of the merged RTL at 0.833 ns, run trial-1200-1
==========================================================================

Release 2.0 closes release 1.2's function at 0.833 ns on release 1.2's outline (Junglefowl-TE
binner, section Release 2.0). Before any RTL change, the merged sources of 77a65e3 with the
constraints of 4ea8b18 (the core period from ``CLK_PERIOD_PS``, 833 in the flow) were built from
synthesis through routing at both levels in the working build folder, on 8 threads (5 minutes 46
seconds for both levels), and judged by ``signoff run signoff/bin_slice_1200.toml --only
slack,electrical`` and ``signoff run signoff/binner_1200.toml --only slack,electrical``, each with
its own ``--out``, and by the own flat timing at 833 ps (``make signoff-flat-timing
CLK_PERIOD_PS=833``). The lists below come from sign-off's timing tables (``timing/func/SS/sta.tsv``)
grouped by ``scripts/slack_list.py``, and each group's worst path was reported in full on the
flow's final database with its extraction (``scripts/group_paths.tcl``) to tell cell delay from
wire.

Results
-------

==========================================  ==============  ==============
Figure at 0.833 ns                          bin_slice       binner
==========================================  ==============  ==============
flow, after the tree, setup / hold (ps)     +44.7 / +10.4   -60.9 / +10.0
flow, final, setup / hold (ps)              +45.0 / +10.6   -40.3 / +10.2
sign-off slack, SS setup (ps)               +51.6           -42.4
sign-off slack, FF hold (ps)                +10.0           +9.8
sign-off electrical                         pass            pass
flat, SS setup / hold (ps)                  \               -56.0 / +27.3
flat, FF hold (ps)                          \               +10.2
==========================================  ==============  ==============

The slice closed at 0.833 ns with the same outline and 53% utilization (5,373 um2 by the flow's
count, release 1.2's 5,336), so about +10 ps that the plan expected from release 1.2's +66.0 ps
became +51.6 ps once the flow closed at the new period. At the top only one cause fails at SS,
and it fails at both levels and flat: ``m_axi_wready`` into the write master's clock gates.

Failing path groups at SS (sign-off, binner_1200)
-------------------------------------------------

======================================  =================================================  ====  =======  ====================
from                                    to                                                 ends  worst    cause
======================================  =================================================  ====  =======  ====================
``m_axi_wready``                        ``u_axi_write_master.beat_slot[*].u_beat_gate``    3     -42.4    clock-gate enable
``m_axi_wready``                        ``u_axi_write_master.beat_in[*]``                  1     -15.7    port budget
======================================  =================================================  ====  =======  ====================

The worst path has five cells after the port's buffer (about 95 ps) into the enable of a beat
slot's clock gate. The gate is clocked at 168 ps, against 363.9 ps for the registers from which
the port budget counts, and asks 64.5 ps of setup, so the 490 ps outside leave about 30 ps
for logic that takes 95. ``m_axi_awready`` into ``u_write_gate`` held +1.3 ps in the same way.
In flat timing the same path is the worst at -56.0 ps. Nothing else fails at SS in either mode.

Paths with less than 56 ps at 1.125 GHz in release 1.2
------------------------------------------------------

In release 1.2's sign-off (run release-4), 70 setup ends of the ECO's top and none of the slice's
had under 56 ps at SS, and no shift-mode end. By group, with each group's trial slack at
0.833 ns:

=========================================  ============================================  ====  ===========  ==========  ======================
from                                       to                                            ends  at 0.889 ns  at 0.833    cause
=========================================  ============================================  ====  ===========  ==========  ======================
``m_axi_wready``                           ``u_write_gate`` (clock-gate enable)          1     +13.3        +1.3 [#]_   clock-gate enable
``m_axi_wready``                           ``beat_slot[*].u_beat_gate``                  3     +14.5        -42.4       clock-gate enable
``m_axi_wready``                           ``m_axi_wvalid``                              1     +23.2        +14.6       port budget
``u_coverage_engine.s1_b[*]``              ``u_coverage_engine.s2_value[*]``             13    +32.1        > +60       logic depth
``u_coverage_engine.s1_a[*]``              ``u_coverage_engine.s2_value[*]``             31    +36.5        +20.0       logic depth
``u_axi_write_master.word[*]``             ``word_slot[*].value[*]``                     4     +40.6        +40.4       logic depth
``u_input_link.link_data[*]``              ``u_coverage_engine.s1_product_b[*]``         7     +44.3        +22.5       logic depth
``m_axi_wready``                           ``m_axi_awvalid``                             1     +45.5        > +60 [#]_  port budget
``u_coverage_engine.s1_b_positive[*]``     ``u_coverage_engine.s2_value[*]``             2     +45.9        > +60       logic depth
``m_axi_wready``                           ``word_sent``                                 1     +51.1        +36.7       port budget
``u_input_link.link_data[*]``              ``u_coverage_engine.s1_product_a[*]``         6     +51.8        +22.4       logic depth
=========================================  ============================================  ====  ===========  ==========  ======================

.. [#] sign-off's table keeps one start an end: at 0.833 ns the gate's worst start is ``m_axi_awready``; the flow's own extraction read that path at -1.9 ps.
.. [#] ``m_axi_awready`` to ``m_axi_awvalid`` held +27.3 ps.

Groups under 60 ps at 0.833 ns that were not on release 1.2's list: ``s1_a_positive[*]`` to
``s2_value[*]`` (39 ends, +19.4 ps), ``st_value[*]`` to ``result_hit[*]`` (+36.3), ``prim_end``
to ``prim_ready`` (+38.1), ``m_axi_wready`` to ``formatted_out`` (+38.8), ``beat_out[*]`` (+11.1)
and ``loaded`` (+55.5), ``prim_valid`` to the link register's clock gate (+43.7), ``m_axi_bvalid``
and ``m_axi_bresp`` to their registers (+19.5, +50.9), the slices' scan outputs to ``scan_out``
(+46.0), and in the slice ``walk_active`` and ``port_cmd_op`` to the touched bits (+51.6 to +56.3,
a 1,024-bit register's fan-out).

Causes, from the full paths
---------------------------

- Clock-gate enable: the write master's ready inputs reach the enables of ``u_write_gate`` and
  the three beat slots' gates, and ``prim_valid`` that of the link register's gate. A clock
  gate stands at the root of its branch, about 196 ps ahead of the registers' mean, so an
  input into its enable loses that much against the port budget. These are the only failing
  paths, and the RTL removes them (finding 34).
- Port budget: the other ends of ``m_axi_wready``, ``m_axi_awready``, ``prim_end``,
  ``m_axi_bvalid`` and ``m_axi_bresp`` reach registers through three to seven gates and pass
  at 0.833 ns, with 14.6 ps and more. The rule that no port reaches more than a few gates
  (Junglefowl-TE binner, section Release 2.0) takes them into the same RTL change.
- Logic depth: the coverage engine's setup 2 (a sum of five 36-bit terms, about 658 ps of
  cells on the worst path and under 3 ps of wire) and setup 1 (the 16 x 6 bit edge products),
  and the write master's word formatting (the address adder and its lane muxes), pass with
  19 to 40 ps. The worst setup 2 path is launched 60 ps late by its gated stage clock and
  captured on time, so about half of its shortfall against the others is skew between two
  clock gates' branches.
- Crossings between ``clk`` and ``ctrl_clk``, one ``clk`` cycle long: 374 setup ends run
  between the register block and the core's units, the worst at +80.5 ps (the register block's
  extension value into the allocator's live limit), so none is on the list.
- Wire: no group. The slice's tightest paths are fan-out trees of one register into the
  1,024 touched bits (about 52 ps).
- Macro pin: no group. The SRAMs' writes held 136.9 ps at the top (link data into the staging
  macro) and 328.4 ps in the slice, with the macros clocked three tree levels above their
  nearest leaf as in release 1.2.

What followed
-------------

The RTL change of the write master's handshake and of the primitive link, which take the ports
off the clock-gate enables, comes next; the coverage and formatting paths stay as they are while
they hold at sign-off, and the next trial shows whether they do with the ports' logic gone.
