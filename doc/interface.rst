========================
Junglefowl-TE interfaces
========================

The binner meets the rest of the GPU on four interfaces: the primitive link from the clip-and-cull
unit, an AXI4 write master to the L2 fabric, an AXI4-Lite register port with its interrupt, and
the test ports. Each slice meets the top on one port list, the same for all four copies. On a
valid/ready link a transfer happens at a rising edge of the link's clock at which valid and ready
are both 1, and the source holds valid and its payload stable until then. Field layouts (record,
tile entry, chunk, head table, queue words) are those of Junglefowl-TE binner, section Formats.


binner ports
============

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.889 ns, and ``scan_clk`` (10 ns) in shift mode
   * - ``ctrl_clk``
     - in
     - 1
     -
     - control clock, ``clk`` divided by 2, in phase with every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asserted asynchronously and synchronized inside
   * - ``ctrl_rst_n``
     - in
     - 1
     - ``ctrl_clk``
     - control reset, active low, asserted asynchronously and synchronized inside
   * - ``prim_valid``
     - in
     - 1
     - ``clk``
     - a record or the frame-end marker is offered
   * - ``prim_ready``
     - out
     - 1
     - ``clk``
     - the binner accepts the offered transfer, 0 in core reset
   * - ``prim_end``
     - in
     - 1
     - ``clk``
     - 1 marks the transfer as the frame-end marker
   * - ``prim_data``
     - in
     - 256
     - ``clk``
     - the record, ignored with ``prim_end`` = 1
   * - ``m_axi_awvalid``
     - out
     - 1
     - ``clk``
     - write address valid, 0 in core reset
   * - ``m_axi_awready``
     - in
     - 1
     - ``clk``
     - write address ready
   * - ``m_axi_awaddr``
     - out
     - 40
     - ``clk``
     - write address, 64-byte aligned
   * - ``m_axi_awlen``
     - out
     - 8
     - ``clk``
     - 0 (one beat)
   * - ``m_axi_awsize``
     - out
     - 3
     - ``clk``
     - 6 (64 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - ``clk``
     - 1 (INCR)
   * - ``m_axi_wvalid``
     - out
     - 1
     - ``clk``
     - write data valid, 0 in core reset
   * - ``m_axi_wready``
     - in
     - 1
     - ``clk``
     - write data ready
   * - ``m_axi_wdata``
     - out
     - 512
     - ``clk``
     - write data
   * - ``m_axi_wstrb``
     - out
     - 64
     - ``clk``
     - byte strobes
   * - ``m_axi_wlast``
     - out
     - 1
     - ``clk``
     - 1
   * - ``m_axi_bvalid``
     - in
     - 1
     - ``clk``
     - write response valid
   * - ``m_axi_bready``
     - out
     - 1
     - ``clk``
     - 1 outside core reset, 0 in it
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk``
     - write response, 0 (OKAY) or an error
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``ctrl_clk``
     - register write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - ``ctrl_clk``
     - register write address ready, 0 in control reset
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``ctrl_clk``
     - register write address
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``ctrl_clk``
     - register write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - ``ctrl_clk``
     - register write data ready, 0 in control reset
   * - ``s_axil_wdata``
     - in
     - 32
     - ``ctrl_clk``
     - register write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``ctrl_clk``
     - byte strobes
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``ctrl_clk``
     - register write response valid, 0 in control reset
   * - ``s_axil_bready``
     - in
     - 1
     - ``ctrl_clk``
     - register write response ready
   * - ``s_axil_bresp``
     - out
     - 2
     - ``ctrl_clk``
     - 0 (OKAY)
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``ctrl_clk``
     - register read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - ``ctrl_clk``
     - register read address ready, 0 in control reset
   * - ``s_axil_araddr``
     - in
     - 8
     - ``ctrl_clk``
     - register read address
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``ctrl_clk``
     - register read data valid, 0 in control reset
   * - ``s_axil_rready``
     - in
     - 1
     - ``ctrl_clk``
     - register read data ready
   * - ``s_axil_rdata``
     - out
     - 32
     - ``ctrl_clk``
     - register read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``ctrl_clk``
     - 0 (OKAY)
   * - ``irq``
     - out
     - 1
     - ``ctrl_clk``
     - interrupt, a level, 0 in control reset
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, 0 in ``func`` and 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - ``scan_clk``
     - test mode, 0 in ``func`` and 1 in ``shift``, turns on all clock gates and puts the
       control domain on ``clk``. It changes only while ``clk`` and ``ctrl_clk`` are stopped, or
       is followed by both resets.
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - scan chain inputs, chains 3 s to 3 s + 2 in slice s and 12 to 15 in the top
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - scan chain outputs, numbered as ``scan_in``


Primitive link
==============

Each transfer on ``prim_`` is either a record (``prim_end`` = 0) or the frame-end marker
(``prim_end`` = 1). The binner takes them in order, and the records accepted between a frame's
start and its marker are that frame's records. ``prim_ready`` may wait for ``prim_valid``, as it
does at frame start, where the first transfer is offered, the core copies its configuration and
sends START, and only then accepts. The source must not wait for ``prim_ready`` before it raises
``prim_valid``.

``prim_ready`` is 0 in core reset, during head initialisation, while no frame can start (core idle
and ENABLE = 0), from the acceptance of a marker until FRAME_DONE is set, and while the front end
is stalled. A stalled front end has no free tag, a record held at the step register until its
buffer is free in the slices it reaches, a record of several coverage steps in the step register,
or a full input link register. With the pipeline idle
and ``prim_ready`` high, the link takes one record a cycle.


AXI4 write master
=================

Writes
------

Every write is one beat (``m_axi_awlen`` = 0, ``m_axi_awsize`` = 6, ``m_axi_awburst`` = INCR,
``m_axi_wlast`` = 1) to a 64-byte aligned address. The port has one ID, not brought out, and the
fabric returns responses in order.

.. list-table::
   :header-rows: 1
   :widths: 18 30 24 28

   * - write
     - ``m_axi_awaddr``
     - ``m_axi_wstrb``
     - ``m_axi_wdata``
   * - block beat k of block n
     - BLOCK_BASE + 512 n + 64 k
     - all 64 bytes, or bytes 0 to 31 for the last beat of a block with an odd record count
     - record 2k + 1 in bytes 32 to 63, record 2k in bytes 0 to 31
   * - append
     - CHUNK_BASE + 64 chunk
     - 0xFF << (8 slot)
     - the entry in each 8-byte lane
   * - new chunk
     - CHUNK_BASE + 64 new chunk
     - 0xFFFF (slots 0 and 1)
     - lane 0 the link (previous chunk), lane 1 the entry
   * - head
     - HEAD_BASE + 64 (tile / 8)
     - 0xFF << (8 (tile mod 8))
     - {38'b0, valid, fill, chunk} in the strobed lane

Bytes without a strobe carry no defined data. The entry holds the block address that the word's
tag selects, and tile is the tile number ty * 64 + tx. A block of n records is written as
ceil(n/2) beats, and each queue word as one write.

Handshakes
----------

The master presents the address and the data of a write in the same cycle and holds each until its
own handshake. The two may complete in either order. From release 2.0, ``m_axi_awaddr`` carries no
defined value while ``m_axi_awvalid`` is 0, nor do ``m_axi_wdata`` and ``m_axi_wstrb`` while
``m_axi_wvalid`` is 0, as AXI4 allows: the registers behind them take the value of the next
candidate (a waiting beat or queue word, or the last one sent when none waits) at every edge at
which their channel is free. The master acts on ``m_axi_awready`` and
``m_axi_wready`` at the edge at which they are sampled, as before. The next write is presented in the cycle
after the later of the two handshakes, so with the fabric ready one write completes each cycle. At
most 16 writes are outstanding, counted from the address handshake to the response, and the master
presents no new write while 16 are outstanding. A response frees its place at the edge at which it
is taken, and the next write can be presented from that edge, so the port keeps one write a cycle
as long as each response is taken within 15 cycles of its write's address handshake.
``m_axi_bready`` is 1 outside core reset. Block
beats go out as their staging reads land, and queue words take the cycles between them.

A response other than OKAY (1, 2 or 3) sets WRITE_ERROR. If WRITE_ERROR was 0, the failed write's
address (bits 39:6) and response are captured in ERROR_ADDR_LO and ERROR_ADDR_HI. The write is not
repeated, its bytes in memory are undefined, and the frame goes on and ends with FRAME_DONE as
usual.

Memory image
------------

No address is written twice in a frame, so the order in which the writes reach memory is free, and
the image is complete once FRAME_DONE is set. It then holds:

* Each block n of the frame at BLOCK_BASE + 512 n, with its records in their slots. BLOCK_COUNT
  gives the number of blocks.
* The head table, one 8-byte entry a tile at HEAD_BASE + 8 * tile, all tiles written, with
  the whole entry 0 for a tile that no block touched.
* Each valid tile's list of chunks, from the head chunk through the links to the null link, with
  one entry for each block that touched the tile, in block order and with the block's mask.

Chunk indices are granted from max(POOL_BASE, 1) up to the live limit, and no index appears in two
lists of one frame. Which tile gets which index depends on the allocator's round-robin order and
is not part of the interface, so a checker follows the links instead of comparing chunk addresses.


Register port
=============

Transfers
---------

The register port is an AXI4-Lite slave on ``ctrl_clk`` with 32-bit data. It takes one write and
one read at a time, each finished by its response before the next is accepted, and reads and
writes run independently. The write address and write data may arrive in either order or together.
Address bits [7:2] select the register and bits [1:0] are ignored. A byte lane whose strobe is 0
keeps the value that the register reads, so in STATUS it clears nothing and in POOL_EXTEND it
repeats the live limit's byte. Every response is OKAY. An unmapped offset reads 0 and ignores
writes, a write to a read-only register or field is ignored, and unused bits read 0. A write has
taken effect when its response is presented, so a read accepted after the response returns the
new value.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CONTROL
     - rw
     - 0, control
     - [0] ENABLE, lets a frame start
   * - 0x04
     - STATUS
     - r, w1c
     - 0x200, core
     - [0] FRAME_DONE, [1] POOL_EMPTY, [2] WRITE_ERROR, [3] INIT_DONE from release 1.2 (sticky,
       write 1 to clear), [8] FRAME_ACTIVE, [9] INIT_BUSY (read only)
   * - 0x08
     - IRQ_ENABLE
     - rw
     - 0, control
     - [2:0] enable for STATUS[2:0], [3] enable for STATUS[3] from release 1.2
   * - 0x10
     - BLOCK_BASE_LO
     - rw
     - 0, control
     - [31:9] block region address bits 31:9
   * - 0x14
     - BLOCK_BASE_HI
     - rw
     - 0, control
     - [7:0] block region address bits 39:32
   * - 0x18
     - CHUNK_BASE_LO
     - rw
     - 0, control
     - [31:6] chunk region address bits 31:6
   * - 0x1C
     - CHUNK_BASE_HI
     - rw
     - 0, control
     - [7:0] chunk region address bits 39:32
   * - 0x20
     - HEAD_BASE_LO
     - rw
     - 0, control
     - [31:6] head table address bits 31:6
   * - 0x24
     - HEAD_BASE_HI
     - rw
     - 0, control
     - [7:0] head table address bits 39:32
   * - 0x28
     - POOL_BASE
     - rw
     - 0, control
     - [21:0] first chunk granted in a frame, 0 taken as 1
   * - 0x2C
     - POOL_LIMIT
     - rw
     - 0, control
     - [21:0] last chunk that may be granted, copied at frame start
   * - 0x30
     - POOL_EXTEND
     - w, r
     - 0, core
     - write [21:0] raises the running frame's limit, read [21:0] the live limit
   * - 0x34
     - POOL_NEXT
     - r
     - 0, core
     - [21:0] next chunk to grant, 0 once chunk 0x3FFFFF has been granted
   * - 0x38
     - BLOCK_COUNT
     - r
     - 0, core
     - [31:0] blocks closed in the running or the last frame
   * - 0x3C
     - ERROR_ADDR_LO
     - r
     - 0, core
     - [31:6] address bits 31:6 of the first failed write
   * - 0x40
     - ERROR_ADDR_HI
     - r
     - 0, core
     - [7:0] address bits 39:32, [9:8] its response

The reset column names the reset that clears each register. The configuration registers, CONTROL
and IRQ_ENABLE live in the control domain. The status bits, the live limit, POOL_NEXT, BLOCK_COUNT
and the error capture live in the core and are read from there, so they survive a control reset
and are cleared by a core reset. Bit 3 of STATUS and of IRQ_ENABLE is reserved before release 1.2.
Release 1.1 reads it as 0 and ignores writes to it.

* FRAME_DONE is set when a frame ends, at the ninth ``clk`` edge after the edge that takes its
  last write response.
* POOL_EMPTY is set in each cycle in which a chunk request waits on an empty pool.
* WRITE_ERROR is set by each response other than OKAY.
* FRAME_ACTIVE reads 1 from frame start until FRAME_DONE is set. The first transfer of a frame is
  accepted at the first ``clk`` edge after the edge that starts the frame.
* INIT_BUSY reads 1 from a core reset until all slices have finished head initialisation.
* From release 1.2, INIT_DONE is set on the ``clk`` edge at which INIT_BUSY falls, once after each
  core reset. A read of STATUS sees the two bits change together and, until software clears
  INIT_DONE, never finds both at 0 after initialisation has ended.
* BLOCK_COUNT is cleared at frame start and counts each block as it closes.
* POOL_NEXT becomes max(POOL_BASE, 1) at frame start and holds its last value after the frame.
  Once chunk 0x3FFFFF has been granted it reads 0, and no further chunk is granted in that frame.
  The live limit, like POOL_NEXT, holds its last value after the frame.

``irq`` is a ``ctrl_clk`` register that is 1 while any bit of STATUS[3:0] is set together with its
bit in IRQ_ENABLE[3:0] (STATUS[2:0] and IRQ_ENABLE[2:0] before release 1.2). It is a level and
falls once the bits that raised it are cleared or disabled.

A W1C clear and a POOL_EXTEND write reach the core as levels held for one ``ctrl_clk`` cycle, two
``clk`` cycles, and seeing them in both cycles acts as once.


bin_slice ports
===============

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, ``scan_clk`` in shift mode
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous core reset, active low, from the top's distribution register
   * - ``upd_valid``
     - in
     - 1
     - ``clk``
     - one tile update this cycle
   * - ``upd_buffer``
     - in
     - 1
     - ``clk``
     - mask buffer of the update
   * - ``upd_index``
     - in
     - 10
     - ``clk``
     - local tile index {ty, q}
   * - ``upd_slot``
     - in
     - 4
     - ``clk``
     - record slot, the mask bit to set
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - one command this cycle
   * - ``cmd_op``
     - in
     - 2
     - ``clk``
     - 0 START, 1 CLOSE, 2 FLUSH (3 is not sent)
   * - ``cmd_buffer``
     - in
     - 1
     - ``clk``
     - buffer to walk, with CLOSE
   * - ``cmd_tag``
     - in
     - 3
     - ``clk``
     - tag for the walk's queue words, with CLOSE
   * - ``buffer_free``
     - out
     - 4
     - ``clk``
     - bit b + 2 (read) is 1 when no close of buffer b waits and its walk, if one runs, has
       read every tile's mask with no retry left, and bit b (ended) is 1 when no walk of b is
       pending or running and all its words have left the slice, 1111 after reset
   * - ``busy``
     - out
     - 1
     - ``clk``
     - head initialisation or a flush is running, or their words have not all left, 1 in reset
   * - ``chunk_req``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, one more chunk wanted
   * - ``chunk_gnt``
     - in
     - 1
     - ``clk``
     - one-cycle pulse, a chunk is granted
   * - ``chunk_gnt_index``
     - in
     - 22
     - ``clk``
     - the granted chunk, valid with ``chunk_gnt``
   * - ``word_valid``
     - out
     - 1
     - ``clk``
     - a queue word is offered, 0 in reset
   * - ``word_data``
     - out
     - 64
     - ``clk``
     - the queue word
   * - ``word_ready``
     - in
     - 1
     - ``clk``
     - the top takes the word, from a top register
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - ``scan_clk``
     - test mode, to the test enable of each clock gate
   * - ``scan_in``
     - in
     - 3
     - ``scan_clk``
     - scan chain inputs, stitched in the layout and unused in the RTL
   * - ``scan_out``
     - out
     - 3
     - ``scan_clk``
     - scan chain outputs, tied to 0 in the RTL

The slice registers its inputs at its ports before use, the reset included, and drives each output
straight from a register. The one input that acts in the same cycle is ``word_ready``, which goes
directly to the enable of the register that holds the offered word, so that path also runs from a
top register to a slice register.

Updates and commands
--------------------

The slice takes at most one update a cycle and never stalls it. An update sets bit ``upd_slot`` of
the tile's mask in buffer ``upd_buffer`` and marks the tile as touched there. A command is a
one-cycle ``cmd_valid`` pulse:

* START tells the slice that a frame has begun, and the slice requests its four reserve chunks.
* CLOSE starts the walk of buffer ``cmd_buffer``, whose words carry ``cmd_tag``. One close may
  wait while a walk runs. The top sends a close one cycle after the buffer's last update at the
  slice port, and the slice's first mask read for the walk comes at least three cycles after its
  port register captured the close.
* FLUSH ends the frame. The top sends it only when no walk is pending or running. The slice emits
  one head word for each local index, writes each head as empty, drops its reserves and forgets
  its requests.

After a reset the slice clears its touched bitmaps and reserves and writes every head address as
empty, with ``busy`` = 1 until that is done.

``buffer_free`` shows a close, and ``busy`` a flush, one edge after the slice port register
captured it, and updates do not change either. The top ignores them for the five cycles after its
own command register loads a close or a flush.

Chunks and words
----------------

``chunk_req`` pulses once for each chunk wanted, and the chunks held plus those requested and not
yet granted never exceed four. Each ``chunk_gnt`` pulse adds ``chunk_gnt_index`` to the reserve.
Grants that arrive after FLUSH and before the next START are ignored.

A word is transferred at a rising edge at which ``word_valid`` and ``word_ready`` are both 1.
``word_data`` holds while ``word_valid`` is 1 and ``word_ready`` is 0. The slice emits append,
new-chunk and head words in the slice's formats.


Where requests meet
===================

Allocator requests in one cycle
-------------------------------

Requests from several slices in one cycle each raise their own slice's pending count. The
allocator grants one chunk a cycle in round-robin order, so requests from all four slices in one
cycle are granted in four consecutive cycles with consecutive indices, as long as the pool lasts.
The order among the slices is free.

Pool exhaustion and extension
-----------------------------

When the next index is above the live limit, or chunk 0x3FFFFF has been granted, a request waits
and POOL_EMPTY is set in each cycle that it waits, raising ``irq`` when IRQ_ENABLE[1] is set. A slice whose reserve runs out stops its
walk at the tile that needs a new chunk and loses nothing. Its buffer then stays busy, so the
front end stalls at the next block that needs that buffer and ``prim_ready`` falls.

A POOL_EXTEND write with a value above the live limit, while a frame runs, raises the live limit
to that value, and waiting requests are granted from the next index on, one a cycle. A value equal
to or below the live limit is ignored, and so is a write while no frame runs. A write that meets a
frame's start may be taken or ignored, so software extends only while FRAME_ACTIVE reads as set.
POOL_LIMIT written during a frame applies to the next frame only.

The driver handles exhaustion in this order:

1. On ``irq`` with POOL_EMPTY set, read POOL_NEXT and POOL_EXTEND (the live limit) if needed.
2. Write POOL_EXTEND with a new last chunk above the live limit.
3. Write 1 to STATUS bit 1 to clear POOL_EMPTY.
4. If POOL_EMPTY reads 1 again or ``irq`` stays high, the new chunks are already used, so go back
   to step 2.

Once chunk 0x3FFFFF has been granted (POOL_NEXT reads 0 and the live limit 0x3FFFFF), no
extension is possible, and a request that waits ends only with a core reset. Software that relies
on extensions therefore sets POOL_LIMIT low enough to leave room for them below 0x3FFFFF.

Clearing before extending only raises ``irq`` again, because the waiting requests set the bit in
between. Up to 16 chunks a frame are granted to reserves and dropped at FLUSH. A pool must hold
the frame's chunks plus 16. With fewer, a walk can wait for a chunk that another slice holds in
reserve, and the frame then waits for an extension as on exhaustion.

Status bits and their clears
----------------------------

When a clear and a set of the same status bit meet, the set wins. The clear lasts two ``clk``
cycles, and a set in either cycle leaves the bit set, so no event is lost to a clear. After a
clear POOL_EMPTY is set again as soon as a request waits on an empty pool.

From release 1.2 INIT_DONE follows the same rule, which is best read by edges. The clear's level
starts at the ``ctrl_clk`` edge at which the write's response is presented (E0), acts at the
next ``clk`` edge (M) and ends at the next ``ctrl_clk`` edge (E1). INIT_DONE is set at the
``clk`` edge at which INIT_BUSY falls. A fall at M or later leaves INIT_DONE set. A fall at E0 or
earlier is cleared at M, and a fall exactly at E0 is never seen by a read or by ``irq``. A clear
that comes while INIT_BUSY still reads 1 finds INIT_DONE at 0 and has no effect. Software
therefore clears INIT_DONE only after it has read the bit as set.

An error response sets WRITE_ERROR at the second ``clk`` edge after its handshake. A set at M
meets the clear and leaves the bit set. It is captured if the bit was 0 before M, and otherwise
the earlier capture stays. A set at E1 or later finds the bit cleared and is captured.

Two clears never meet, because the port finishes one write before it accepts the next, and the
levels of two writes are at least one ``ctrl_clk`` cycle apart. Each clear therefore acts once and
in order: two writes that clear one bit clear it twice, and a set between them is cleared by the
second. A write with several bits set clears them all in the same ``clk`` cycle, and the set-wins
rule applies to each bit on its own.

Register writes during a frame
------------------------------

The base registers, POOL_BASE and POOL_LIMIT are stored at once and used at the next frame's
start, so the running frame keeps its copy. While the core is idle its copy follows the registers,
and it holds from the rising edge of ``clk`` that starts a frame, the first edge at which the core
is idle, ENABLE is 1 and ``prim_valid`` is 1. A write whose response is presented before that edge
is in the frame's copy, and one whose response is presented at that edge or later is kept for the
next frame. Each register is taken on its own, so a write in the idle gap with ENABLE set can give
the frame a new BLOCK_BASE_LO with an old BLOCK_BASE_HI. Software therefore loads the next frame's
values while a frame runs or while ENABLE is 0. A write that clears ENABLE in the idle gap either
stops the start or comes too late for it, with the same rule. Clearing ENABLE during a frame stops
only the next start. IRQ_ENABLE acts on ``irq`` from the next ``ctrl_clk`` cycle. STATUS clears
and POOL_EXTEND act at once as above. A read and a write of one register at the same time give the
read the old or the new value, in either order.

Frame end
---------

A partial block of n records closes at the marker, and it is written as ceil(n/2) beats and walked
as usual. A marker that finds the open block empty closes nothing, and a frame of the marker alone
writes an all-empty head table. When the marker arrives while walks are running or pending, while
the queue holds words or while writes are outstanding, the flush waits until all tags are free,
and FRAME_DONE waits for the flush's words and the last response. Transfers offered meanwhile wait
with ``prim_ready`` at 0 and start the next frame once FRAME_DONE is set, provided ENABLE is 1.

Buffers, tags and the queue
---------------------------

No record reaches a tile that a walk has still to read. Each record waits at the step register
until ``buffer_free`` shows its buffer read in every slice that its box can reach, and a block's
last record waits for the buffer ended in all four. A close that arrives while the other
buffer is walked waits in the slice and is walked next, so walks follow block order. When the
queue is full the merge stops taking words, ``word_ready`` falls, the walks stall, their buffers
and tags stay taken, and the front end stops at the next record that needs a busy buffer, or
at the next block start without a free tag, with ``prim_ready`` at 0.
Coverage results already in the pipeline still reach the masks. A fabric that holds
``m_axi_awready`` or ``m_axi_wready`` low fills the queue in the same way, and no word or record
is lost.

Records offered while ENABLE is 0
---------------------------------

With the core idle and ENABLE at 0 no frame starts, and an offered record or marker waits with
``prim_ready`` at 0. Setting ENABLE starts the frame with it. While a frame runs, ENABLE is not
looked at, and records are accepted until the marker.


Resets
======

Core reset
----------

``m_axi_awvalid`` and ``m_axi_wvalid`` are gated by the pin, so they are 0 whenever ``rst_n`` is
low, as AXI requires during reset. The logic sees the reset through the synchronizer, and the
other outputs take their reset values no later than the fifth rising edge of ``clk`` after the pin
falls. Transfers accepted before then are abandoned with the frame. From then until the logic
leaves reset ``prim_ready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are 0. A write whose address or data was accepted and whose response is owed is
abandoned on both sides, and no response is owed after the reset. The slices enter and leave reset
two cycles after the top and then initialise their heads.

During a core reset the register port answers as usual. The core's registers read their reset
values (STATUS = 0x200 with INIT_BUSY set and, from release 1.2, INIT_DONE clear), and STATUS
clears and POOL_EXTEND writes have no effect on the core. The control registers, ENABLE among them,
keep their values.

After release ``prim_ready`` stays 0 until head initialisation has ended in all four slices and
INIT_BUSY reads 0. Counting the first ``clk`` edge after ``rst_n`` rises as edge 1, INIT_BUSY falls
at edge 264. A transfer offered in the first cycle after release waits until then and, with
ENABLE at 1, starts a new frame on the current registers. The write master presents nothing until
that frame's first write, and ``m_axi_bready`` is 1 from the fourth ``clk`` edge after ``rst_n``
rises.

From release 1.2 software can wait for the interrupt instead of polling INIT_BUSY. After a core
reset it:

1. Sets IRQ_ENABLE[3], keeping the other enable bits.
2. Waits for ``irq``.
3. Reads STATUS and finds INIT_DONE set and INIT_BUSY clear.
4. Writes 1 to STATUS[3] to clear INIT_DONE, and ``irq`` falls unless another enabled bit is set.

INIT_DONE stays set until step 4, so an enable written after initialisation has already ended
still raises ``irq``, and step 1 may come before or after the end of initialisation. A core reset
alone keeps IRQ_ENABLE, with any enable set before it, and clears an INIT_DONE left from before.

Control reset
-------------

``s_axil_bvalid`` and ``s_axil_rvalid`` are gated by the pin, so they are 0 whenever ``ctrl_rst_n``
is low, as AXI requires during reset. ``ctrl_rst_n`` reaches the register block through its
synchronizer, no later than the fifth rising edge of ``ctrl_clk`` after the pin falls. From then
until the block leaves reset the ``s_axil_`` ready and valid outputs are 0 and ``irq`` is 0. A read or write accepted and not yet answered is
abandoned with its response. A write accepted just before may or may not have reached its register
or the core, so software reads STATUS again after a control reset. The configuration registers,
ENABLE and IRQ_ENABLE return to 0, so no new frame starts, and the clears and extensions toward the
core stay 0. A running frame continues on the core's copy and ends with FRAME_DONE, which the
status bits keep. A control reset that meets a frame's start either clears ENABLE before the start
edge, so the frame does not start, or finds the frame started on the values loaded before the
reset. No frame starts on the registers' reset values.

An access presented in the first ``ctrl_clk`` cycle after release waits, because the synchronizer
keeps the domain in reset for the next three ``ctrl_clk`` edges (four when the release meets an
edge), and then completes normally. It reads the reset values and the status bits as the core
holds them.

From release 1.2 INIT_DONE, like the other status bits, survives a control reset alone, while
IRQ_ENABLE[3] returns to 0. INIT_DONE may therefore still be set when the reset ends, and setting
IRQ_ENABLE[3] again then raises ``irq`` at once. After a control reset, software reads STATUS
first. If INIT_DONE is set, it clears the bit and goes on. If INIT_BUSY reads 1, it sets
IRQ_ENABLE[3] and waits for ``irq``. A clear of INIT_DONE written before the bit has been read as
set can remove the only end of initialisation, and ``irq`` then never rises.

Both resets and transfers between clocks
----------------------------------------

Both resets together act like power-up. The slices initialise their heads, ENABLE is 0, and the
first frame starts after software has loaded the registers and set ENABLE. From release 1.2
INIT_DONE is set when the initialisation ends, and since IRQ_ENABLE is 0, software sets
IRQ_ENABLE[3] and waits for ``irq`` as after a core reset. Each reset must last at least 8 cycles
of its own clock, as derived in Junglefowl-TE binner, section Resets. The control registers change
only at ``ctrl_clk`` edges, so a control reset cannot shorten a clear or extension level, which the
core takes or misses as a whole. A core reset changes the core's levels toward the control domain
at a ``clk`` edge, and the control domain reads the old or the reset value, never a value in
between.
