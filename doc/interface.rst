Interface
=========

The texture cache `texture_cache` takes quad requests from the texture address
stage of one shader core and returns sixteen decoded texels for each quad to the
filter partition. Blocks that are not resident are fetched from the L1 texture
memory and decoded from ETC2 RGB8. Control and status are reached over AHB-Lite
on the fabric clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Kind
     - Description
   * - ``gpu_clk``
     - clock
     - 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``gpu_rst_n``
     - reset, active low
     - asserted asynchronously, released through a two-stage synchronizer
   * - ``fabric_clk``
     - clock
     - 400 MHz in functional mode, 100 MHz in scan shift, asynchronous to ``gpu_clk``
   * - ``fabric_rst_n``
     - reset, active low
     - asserted asynchronously, released through a two-stage synchronizer

Every interface except AHB-Lite is in the ``gpu_clk`` domain. Each reset pin
must be held low for at least one cycle of its own clock, so that it spans one
rising edge. The block leaves reset two or three ``gpu_clk`` cycles after
``gpu_rst_n`` rises. A transfer
offered in the first cycle after the reset pin rises is held by the source until
the port is ready, as for any valid/ready transfer. Either clock may run below its
rated frequency; the register times hold at any ratio.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``quad_valid``
     - in
     - 1
     - a quad request is offered
   * - ``quad_ready``
     - out
     - 1
     - the block accepts the offered quad at this edge
   * - ``quad_block_address``
     - in
     - 31
     - address of the 8-byte ETC2 RGB8 block (byte address divided by 8)
   * - ``quad_texel_index``
     - in
     - 64
     - bits ``4i+3:4i`` select the block texel returned as output texel ``i``
   * - ``quad_end_of_batch``
     - in
     - 1
     - the quad is the last of its tile
   * - ``texel_valid``
     - out
     - 1
     - sixteen texels of one quad are offered
   * - ``texel_ready``
     - in
     - 1
     - the filter accepts them at this edge
   * - ``texel_quad_tag``
     - out
     - 12
     - tag of the quad (see Quad tags)
   * - ``texel_data``
     - out
     - 512
     - bits ``32i+31:32i`` hold output texel ``i``
   * - ``l1_req_valid``
     - out
     - 1
     - a block fetch is requested
   * - ``l1_req_ready``
     - in
     - 1
     - the L1 accepts the request at this edge
   * - ``l1_req_address``
     - out
     - 31
     - block address to fetch
   * - ``l1_req_tag``
     - out
     - 8
     - line index that the response must carry back
   * - ``l1_rsp_valid``
     - in
     - 1
     - a block is returned
   * - ``l1_rsp_ready``
     - out
     - 1
     - the block accepts the response at this edge
   * - ``l1_rsp_block``
     - in
     - 64
     - the ETC2 block, bit 63 first (byte 0 of the block is bits 63:56)
   * - ``l1_rsp_tag``
     - in
     - 8
     - the ``l1_req_tag`` of the request that it answers; the L1 answers each request exactly once
   * - ``ahb_*``
     - 
     - 
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
       in; ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` out
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - replaces each synchronized reset by its reset pin
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - chains 0 to 15 in the ``gpu_clk`` domain, chain 16 in the ``fabric_clk`` domain

A transfer on a valid/ready port happens at a rising edge of its clock at which
valid and ready are both high. A source must hold valid and its payload until the
transfer. Every output is driven by a register, so no input reaches an output in
the same cycle.

Data formats
------------

The texels of a block are numbered ``n = 4y + x``, with ``x`` across and ``y``
down. A returned texel is RGBA8 with R in bits 7:0, G in 15:8, B in 23:16 and A
in 31:24, and A is always 0xFF. Decoding follows ETC2 RGB8 in all five modes
(individual, differential, T, H and planar), without punch-through alpha.

The block hash is an XOR fold of the block address ``a``::

   hash[9:0] = a[9:0] ^ a[19:10] ^ a[29:20] ^ {9'b0, a[30]}

Its low six bits are the set index and its high four bits the partial tag. The
cache line of a block is ``{set, way}``.

Quad tags
---------

``texel_quad_tag`` is the number of quads accepted on the quad port since the
``gpu_clk`` domain left reset, before this quad, modulo 4096. The first quad after
reset has tag 0. Texels return in an order that the block chooses, and the
filter matches them to its quads by tag. Two quads inside the block never share a
tag. The block counts the quads inside for each eighth of the tag space (512
tags). While quads with tags of the next eighth from the previous round are still
inside, at most the tags up to three short of that eighth are given: with the
port open, the last quad accepted has the tag three short of it (``quad_ready``
is registered, so it falls one edge after the next tag comes within three).
``quad_ready`` rises again at the edge after the last of those quads leaves the
texel port.
A quad that waits long also makes the block hold its lookup, with at most three
pops between two holds, once its tag is two eighths behind the next tag (the tag
age hold of the specification's Cache protocol section), so the port stops for
this reason only behind an L1 fill that takes thousands of cycles.

Normal operation
----------------

Every accepted quad is returned exactly once, with its tag and with the sixteen
texels that its indices select from its decoded block. The block accepts one quad
per cycle while its sorting arrays have room, and returns one per cycle while
``texel_ready`` is high. Quads are grouped into batches of up to 64 (the sizing
parameter ``SORT_ENTRIES``) and each batch is looked up in order of its sort keys.
A batch ends at a quad flagged ``quad_end_of_batch``, or earlier when its sorting
array is full, and may run past the flag while the previous batch still drains.
Each missing block is requested once from the L1 with the line index as its tag.
Responses may return in any order and are accepted whenever a line buffer is free.

In an idle block, a batch whose flagged quad is accepted at edge E starts its
lookup with the quad of the smallest key in the cycle that ends at edge E+3
(cycle 0 of that quad). A quad that hits a resident line is transferred on the
texel port at the sixth edge after its cycle 0 while ``texel_ready`` is high, and
never later than the seventh.

Control and status registers
----------------------------

The registers are 32 bits wide, at word offsets of ``ahb_haddr``.
``ahb_haddr[1:0]`` and ``ahb_hsize`` select byte lanes of the register at the word
offset. A read returns the whole register; a write changes only the fields in its
active lanes, and any write to HIT_COUNT or DECODE_COUNT clears it. Bits outside
the listed fields read 0 and ignore writes. The slave inserts no wait state and
always answers OKAY. Offsets not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - read, write
     - 0x3
     - bit 0 intake enable, bit 1 counter enable
   * - 0x04
     - INVALIDATE
     - read, write
     - 0x0
     - writing 1 to bit 0 starts an invalidate of every line; bit 0 reads 1 until it completes
   * - 0x08
     - STATUS
     - read
     - 0x1
     - bit 0 idle, bit 1 batch in progress, bit 2 fill outstanding
   * - 0x0C
     - HIT_COUNT
     - read, write
     - 0
     - quads that hit a resident line; any write clears it
   * - 0x10
     - DECODE_COUNT
     - read, write
     - 0
     - blocks decoded; any write clears it

STATUS, HIT_COUNT and DECODE_COUNT are copies that cross from the ``gpu_clk``
domain and are some cycles old when read (see Register timing). Idle means that
no quad is inside the block and no fill is outstanding. Batch in progress means
that intake or a sorting array holds a quad. Fill outstanding means that a line is
in flight. The counters count while counter enable is 1 and wrap at 2^32.

With intake enable at 0, no quad is accepted after the fourth ``gpu_clk`` edge
after W (Register timing), and the filling batch closes as soon as the draining batch is empty, so that every
accepted quad still returns.

Register timing
---------------

A write takes effect at the ``fabric_clk`` edge that ends its data phase, called W
below. A read returns the value taken at the edge that ends its address phase,
called A. A read whose address phase ends at W returns the written value. F is one ``fabric_clk`` cycle and G one ``gpu_clk`` cycle, so 8F + 4G is
24 ns at the functional clocks. The ranges allow for a synchronizer that resolves a
changing input one cycle late. The times hold in normal operation, and after a
reset from the times given under Resets.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - a quad that hits a resident line, also on a retry, is counted
     - at the third ``gpu_clk`` edge after its cycle 0, or after the cycle 0 of its retry, so three edges before a transfer at the sixth edge
   * - a decoded block is counted
     - one ``gpu_clk`` edge after the decoder takes it, which is after the L1 response that carries it and before any quad that reads its line is transferred
   * - CONTROL counter enable applies
     - events counted up to the second ``gpu_clk`` edge after W follow the old value, and those from the fourth edge on the new one
   * - a write to HIT_COUNT or DECODE_COUNT clears the counter
     - at the third or fourth ``gpu_clk`` edge after W + F; an event counted at that edge is lost, and later events count
   * - HIT_COUNT or DECODE_COUNT read at A
     - holds every event counted more than 8F + 4G before A, and none counted at A - 3F or later
   * - STATUS read at A
     - shows the value that a bit held throughout A - 2F - 4G to A - 2F - G, if it held one

A quad is inside the block from the edge that accepts it to the edge at which its
texels are taken, and a line is in flight from its L1 request until its decoded
line has been written. A read of a cleared counter holds no event from before the
clear when A is more than 9F + 8G (30.5 ns) after the write's W.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two quads of one block in one batch or in batches close together
     - one L1 request; the later quad waits for the same fill and returns the same texels
   * - Two blocks with one hash in one batch
     - their quads interleave by slot; each block gets its own line, one request each
   * - A lookup of a line in the cycle of its fill write, or one cycle later
     - the quad sees the line in flight, joins the wait list and is replayed from the line buffer or the line store
   * - A response for a line that is not in flight
     - accepted and dropped without a decode
   * - Every way of a set locked or in flight
     - the quad is retried later; the order of return is free
   * - Invalidate while fills are outstanding or quads wait
     - lookup is held until every fill and waiting quad has returned, then every line is cleared in one cycle
   * - Quads accepted while an invalidate is pending
     - may hit lines from before it; quads accepted after INVALIDATE reads 0 never do
   * - A second write of 1 to INVALIDATE while one is pending
     - ignored
   * - Counter clear and counted event in one cycle
     - the clear wins and the event is not counted
   * - Counter write while counter enable is 0
     - the counter is cleared

Resets
------

A reset of the ``gpu_clk`` domain alone clears every quad, line, batch, queue,
counter and the tag count. From the first ``gpu_clk`` edge after ``gpu_rst_n``
falls until the domain leaves reset, ``quad_ready``, ``texel_valid``,
``l1_req_valid`` and ``l1_rsp_ready`` are low. The reset acts at the first
``gpu_clk`` edge after ``gpu_rst_n`` falls: a transfer at that edge still takes
place, and the reset clears its quad, request or response. The L1 must drop every
request that it took up to that edge. AHB-Lite keeps working. An
invalidate that was pending completes, either at the reset or by a run just after
it. Because the ``gpu_clk`` side of the invalidate handshake restarts from its
reset value, INVALIDATE may also read 1 from the fall of ``gpu_rst_n`` when no
invalidate is pending, and the block then runs one invalidate of its already
empty lines. Every read of INVALIDATE whose address phase ends more than 3F + 4G
(11.5 ns) after the block leaves reset returns 0, up to the edge W + F of the
first write of 1 to it after the fall. STATUS reads idle once the copy has
crossed. Until 8F + 3G (23 ns) after the block leaves reset, HIT_COUNT and
DECODE_COUNT may return the counts from before the reset. From then on, Register
timing holds.

A reset of the ``fabric_clk`` domain alone returns CONTROL to 0x3 and the
register copies to their reset values, and texture traffic keeps running. The
domain leaves reset two or three ``fabric_clk`` cycles after ``fabric_rst_n``
rises. A transfer to the block must not have its address phase end before the
third ``fabric_clk`` edge after ``fabric_rst_n`` rises. While ``fabric_rst_n`` is asserted, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY,
writes have no effect and reads return 0. The counters themselves live in the
``gpu_clk`` domain and keep counting, and their copies read 0 until they are
published again, at most 3F + 4G (11.5 ns) after the domain leaves reset. The
first copy can be as old as a read whose address phase ended when
``fabric_rst_n`` fell. Register timing holds
from 7F + 8G (25.5 ns) after the domain leaves reset. Apart from a reset
at the end of an operation (below), the reset requests no invalidate or clear,
because each request toggle takes the value that the ``gpu_clk`` side has
returned.

An invalidate or counter clear written shortly before a ``fabric_clk`` reset is
carried out when ``fabric_rst_n`` is still high at W + F, the edge at which its
request leaves the ``fabric_clk`` domain, and ``gpu_clk`` runs at least twice as
fast as ``fabric_clk``, or when it is still high at W + F + 2G, and lost when it
falls before W + F.
Software that needs the operation writes the register again after the reset.
INVALIDATE reads 0 after the reset, also while an invalidate that did cross is
still waiting for fills and quads, and lookup stays held until that invalidate
has cleared the lines. A lost invalidate clears nothing, so quads that follow it
can still hit lines from before it.

When the reset comes within a few cycles of the end of an invalidate or a
counter clear, the two sides of the handshake can pass each other. The block
then carries out one or two more of the same operation, and INVALIDATE can read
1 again for as long as they run, even after it has read 0 once. Each waits, like
any invalidate, for the fills and quads then in flight, so INVALIDATE reads 0
for good once two such waits have passed after the reset's end. An extra counter
clear takes place no later than the fourth ``gpu_clk`` edge after the
``fabric_clk`` domain leaves reset. Texture traffic keeps running throughout.
