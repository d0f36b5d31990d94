Whole run on the corrected die goal
===================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of df197fb, whose only change
from release-1 (38ec5a5 and the stream rule of e3ab3d8) is the slice's die-area goal of 10,100 to
10,480 um2. The layouts are the same as release-1's, so the recorded figures did not move. It took
70 minutes on 8 threads. Excerpts are in ``excerpts/14-first-whole-run.txt``.

=========================  ============  ============
Check                      bin_slice     binner
=========================  ============  ============
sign-off verdict           SIGNOFF PASS  SIGNOFF PASS
setup, SS                  +35.8 ps      +3.1 ps
hold, FF                   +10.8 ps      +9.6 ps
drop                       0.28%         1.85%
DRC, LVS                   pass          pass
mutants                    26 of 30      28 of 30
=========================  ============  ============

Both levels signed off for the first time, and the rewritten stream cleared the top's DRC and
LVS. The project's own checks then ran on the final layouts for the first time, and two of five
failed:

- Flat timing across both levels reads -43.0 ps of setup at SS in ``func``, on the path from
  ``u_axi_write_master.write_address[32]`` to the output ``m_axi_awaddr[32]``. The launching
  register sits behind the write master's clock gate and its clock arrives at 422 ps, while the
  register that the mean-arrival reference picks in the flat session arrives at 310 ps, so
  the 490 ps output budget loses 112 ps to clock skew. Sign-off times the top with the slices
  as models, takes its mean over the top's registers alone, and reads +3.1 ps on the same kind
  of path. This is the spread of the top's clock tree (174.6 ps at SS over the top's
  registers), and the worst setup path carries it.
- The target check read both channels between slices as 12.02 um, over the 12 um limit:
  place_macro puts a slice's pins on tracks and moved the east slices of both rows 24 nm east.
  The floorplan now steps the east slice back until its channel holds (c85e273, 11.976 um).

Scan shift through all 16 chains, the four-state reset check and the clock-path slew passed.
Mutant survivors: in the slice a head bank's chip enable stuck at 1, ``walk_buffer`` in
``buffer_busy``, ``pipeline_empty``'s stage-2 term, the reserve's expected count bit 0 and
``flush_pending`` in ``flush_busy``; at the top ``u_slice0.busy`` stuck at 0 and the coverage
engine's ``box_span == 2`` with bit 4 inverted.
