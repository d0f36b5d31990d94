The 1.2 GHz grade: ports off the clock-gate enables, runs trial-1200-2 and trial-1200-3
========================================================================================

Record 20 found one failing cause at 0.833 ns: the fabric's ready inputs into the write master's
clock-gate enables. The RTL now keeps every ``m_axi_`` and ``prim_`` input off clock-gate enables
and within a few gates of its registers (Junglefowl-TE binner, section Release 2.0, subsections
Handshake at the write port and Input link). Each layout below was built from synthesis through
routing in the working build folder on 8 threads at ``FLOW_PERIOD_PS=833``, and judged with
``signoff run ... --only slack,electrical`` (each with its own ``--out``) and the own flat timing.
The slice's RTL did not change, and its layout stayed that of record 20 (+51.6 ps at 0.833 ns).

The write master
----------------

A copy of the master that registered ``m_axi_wready`` and ``m_axi_awready`` and advanced on the
registered copies ran the bench's random run, which stalls W at 60% and AW at 70% ready and checks
every word in memory. It failed at cycle 413 (``block 0 record 2 differs in memory``, ``block 0
beat 1 written twice``, 20 errors and stop), as the review's finding 55 said it must. The master
of 9d8b8bc keeps the live ready but lets it select only: the AW and W registers have no clock gate
and hold while their channel is valid and not ready, and the beat buffer's and formatted words'
pointers follow one-bit flags a cycle later. Synthesis at 833 ps gave 23,100 cells and 8,156
registers against 22,597 and 8,212.

In run trial-1200-2 (the master alone) the top went from -42.4 to +17.4 ps at SS and flat timing
from -56.0 to +4.4 ps. The worst end became ``m_axi_wready`` into ``m_axi_wdata``: the input
buffer, the hold gate, a buffer tree to the 520 data and strobe bits and one multiplexer each.

The primitive link
------------------

In trial-1200-1, after the tree, ``prim_valid`` reached the link register's clock-gate enable with
+13.8 ps and the frame control's ``flush_request`` with +9.7 ps. The change of 34f0c3f takes the
gate's enable from the registered ``prim_ready`` and lets ``prim_valid`` and ``prim_end`` only
choose among prepared values; the registers they reach fell from 26 and 21 to 11 and 14, and the
worst after the tree rose to +58.2 ps (``prim_end`` to ``prim_ready``). Port logs of all twelve
runs at both periods, from a copy of the bench that prints every output each cycle, were
identical before and after.

Run trial-1200-3: both changes
------------------------------

===================================  ==============  ==============  ==============
Figure                               trial-1200-1    trial-1200-2    trial-1200-3
===================================  ==============  ==============  ==============
binner_1200, SS setup (ps)           -42.4           +17.4           +18.3
binner_1200, hold (ps)               +9.8            +9.6            +5.8 (shift, FF)
binner at 0.889 ns, SS setup (ps)    not run         not run         +74.3
flat at 0.833 ns, setup / hold (ps)  -56.0 / +10.2   +4.4 / +10.2    +1.8 / +10.1
flat at 0.889 ns, setup / hold (ps)  not run         not run         +57.8 / +10.1
top, synthesis cells                 22,597          23,100          23,107
top, placed area (um2)               49,991          \               50,084
===================================  ==============  ==============  ==============

Both grades pass at both levels in trial-1200-3. The top's worst end at SS is still
``m_axi_wready`` into ``m_axi_wdata`` (+18.3 ps). Flat timing reads it 16.5 ps worse, +1.8 ps,
because its budget counts from the mean over every register of the die, whose slice registers
are clocked about 57 ps after the write master's data registers; the top alone counts from its
own registers. Two hold buffers (68 ps at SS) stand on that path: at FF the top's reference is
one of the write master's own data registers, and the port's minimum delay of 0 leaves the data
bits that are clocked after it short of hold. The worst hold end, +5.8 ps, is a shift-mode path
from the frame control's error address into the register block's read data at FF, which the
flow's repair read about 4 ps better. Groups under 40 ps at SS besides the port: the coverage
engine's setup 2 (+20.9 ps) and setup 1 products (+32.7 ps), and ``m_axi_awready`` into the
address register (+35.7 ps).

What followed
-------------

Trial-1200-3 is the release candidate's layout. Its margins are thin at the write port (flat
+1.8 ps), but each is met at both periods, and the flow rebuilds the same layout from the same
commit, so the release's run judges this layout again.
