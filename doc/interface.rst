Interface of Rodezite-SGE
=========================

Rodezite-SGE is seen from outside through four interfaces: a 128-bit
AXI4-Stream link to the tile router for loads and unloads, a 256-bit
AXI4-Stream link that carries weight gradients to the weight-update unit, a
daisy-chained register ring on its own clock, and the scan ports. This
document gives every port, format, register and ordering rule that a
testbench needs. The arithmetic and the pipeline are in the specification.

Top-level ports
---------------

Every port except the ring's is timed on ``clk``. Resets are active low and
asynchronous at the pins.

=======================  ===  =====  ===========================================
Port                     Dir  Width  Function
=======================  ===  =====  ===========================================
``clk``                  in   1      core clock, 1.05 GHz (952 ps)
``rst_n``                in   1      core reset
``router_rx_tvalid``     in   1      load and command stream from the router
``router_rx_tready``     out  1
``router_rx_tdata``      in   128
``router_rx_tlast``      in   1      last beat of a command packet
``router_tx_tvalid``     out  1      unload stream to the router
``router_tx_tready``     in   1
``router_tx_tdata``      out  128
``router_tx_tlast``      out  1      last row of an unload
``wgrad_tvalid``         out  1      weight-gradient stream
``wgrad_tready``         in   1
``wgrad_tdata``          out  256
``wgrad_tkeep``          out  32
``wgrad_tlast``          out  1      beat of the layer's last issue slot
``ring_clk``             in   1      register ring clock, 100 MHz
``ring_rst_n``           in   1      ring reset
``ring_in_valid``        in   1
``ring_in_data``         in   32
``ring_out_valid``       out  1
``ring_out_data``        out  32
``scan_en``              in   1      scan shift enable
``scan_in``              in   68     chains 0 to 63 are the slices' (slice s
                                     owns chains 8s to 8s+7), 64 to 67 the top's
``scan_out``             out  68
=======================  ===  =====  ===========================================

Both AXI4-Stream links follow the AXI4-Stream rules: a beat moves on a rising
edge of ``clk`` where ``tvalid`` and ``tready`` are both high, and once
``tvalid`` is raised the beat is held unchanged until it moves.

Memories and their load addresses
---------------------------------

Every slice holds the memories below. A load or unload names a slice, a
memory and a word address in that memory.

============  ====================  =====  ==========  ============================
MEM code      Memory                Words  Addr bits   Word contents (bit 0 first)
============  ====================  =====  ==========  ============================
0             index list            512    9           entry 2w in [31:0], entry
                                                       2w+1 in [63:32]
1             activation bank       256    8           samples 0 to 3 of one local
                                                       column, BF16, sample 0 in
                                                       [15:0]
2             output-gradient rows  128    7           samples 0 to 3 of one row,
                                                       BF16, sample 0 in [15:0]
3             accumulator bank      512    9           half row: address 2c + h
                                                       holds column c, samples 2h
                                                       (in [31:0]) and 2h+1, FP32
============  ====================  =====  ==========  ============================

The contents of every memory are undefined after power-up and after a core
reset. Before a layer, the host must load every index-list word, activation
row and output-gradient row that the layer reads, and must make every
accumulator row that the layer adds into hold the value it wants to start
from. A full unload leaves the unloaded rows at zero, so unloading a layer's
results prepares the bank for the next layer.

Index entry
~~~~~~~~~~~

=======  =============  ========================================================
Bits     Field          Meaning
=======  =============  ========================================================
15:0     ``weight``     BF16 weight
18:16    ``owner``      slice that owns the column (low three bits of the
                        global column)
26:19    ``column``     local column in the owner's banks
27       ``row_first``  the entry is the first one of its row in the stored list
28       ``null``       the slot carries no nonzero
31:29                   zero
=======  =============  ========================================================

The list is stored in forward row order and replayed backwards, from entry
``ENTRIES-1`` down to entry 0. Replay starts at row ``ROWS-1``, and moves to
the next lower row (modulo 128) after it replays an entry with ``row_first``
set. An empty row is written as a null entry with ``row_first`` set. A null
entry sends no request and produces a null gradient, but it takes its issue
slot like any other entry.

Router link
-----------

Commands arrive on ``router_rx`` as packets. The first beat of a packet is a
header, and ``tlast`` marks its last beat.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
3:0      ``CMD``     1 load, 2 unload; any other value drops the packet
6:4      ``SLICE``   target slice
8:7      ``MEM``     memory code (load only; unload always reads the
                     accumulator bank)
17:9     ``ADDR``    load: first word address; unload: first column in
                     [16:9], [17] zero
28:18    ``COUNT``   load: number of 64-bit words; unload: number of rows
127:29               zero
=======  ==========  ==========================================================

A load packet carries its words after the header, two to a beat, word 2k in
``tdata[63:0]`` and word 2k+1 in ``tdata[127:64]`` of data beat k. Word k goes
to address ``ADDR + k``, wrapping within the memory. Words after the first
``COUNT`` are discarded up to ``tlast``, and a ``tlast`` before ``COUNT`` words
ends the load there. The link accepts at most one data beat every second
cycle, because each beat becomes two writes.

Address bits above a memory's width are ignored, and a load header that
carries ``tlast`` writes nothing. An unload packet is its header alone, with
``tlast``. If the header lacks ``tlast`` the unload runs first and the beats up
to ``tlast`` are then discarded. A packet with an unknown ``CMD`` is discarded
up to its ``tlast``, and counts as a command being served until then. The link returns ``COUNT`` beats on ``router_tx``,
one for each accumulator row from column ``ADDR`` upward (modulo 256), sample
0 in ``tdata[31:0]`` up to sample 3 in ``tdata[127:96]``, with ``tlast`` on
the last. Each returned row reads zero afterwards. A count of zero returns
nothing.

Commands are served one at a time and in order. While a layer runs, and until
every slice's accumulate pipeline has drained after it, ``router_rx_tready``
stays low, so a command that arrives then waits. An unload holds
``router_rx_tready`` low until its last row has been accepted on
``router_tx``. When ``router_tx_tready`` is low the unload pauses without
losing a row.

Weight-gradient link
--------------------

Every issue slot of a layer produces one beat on ``wgrad``, in replay order.
``tdata[32s+31:32s]`` holds the weight gradient of slice ``s``'s entry in that
slot (FP32), and ``tkeep[4s+3:4s]`` is ``1111`` where that entry is a nonzero
and ``0000`` where it is null (``tdata`` is then zero there). The beat of the
last slot has ``tlast``. A layer of ``ENTRIES`` entries gives exactly
``ENTRIES`` beats. When ``wgrad_tready`` is low, issue stops before any
gradient could be lost, and resumes when the link drains.

Register ring
-------------

The ring carries packets of two beats, a header and a data beat, on
consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. After a cycle
with ``ring_in_valid`` low the next valid beat is a header, and valid beats
then alternate between header and data. The node delays every beat by exactly
one ``ring_clk`` cycle, changing only the fields below, so every packet comes
back in its own slot.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
31:30    ``OP``      0 read, 1 write, 2 collect, 3 none
29:13    ``HOP``     nodes still to pass; 0 addresses this node
12:11    ``RESP``    written by the addressed node: 0 none, 1 done, 2 busy,
                     3 error
10:8                 passed on unchanged
7:0      ``REG``     register index
=======  ==========  ==========================================================

A node passes on a header with ``HOP`` decremented. A header that arrives
with ``HOP`` 0 is for this node: the node answers in ``RESP`` and passes the
header on with ``HOP`` set to ``0x1FFFF``, a value that every node passes
unchanged. The data beat carries write data; it passes unchanged except on a
collect that is answered done, where it is replaced by the read data.

The node can hold one register access at a time. A read or write starts a
transfer to the core domain, which takes several ``ring_clk`` cycles; a read's
result then waits in the node until a collect picks it up.

=============  ===========================  =====================================
OP             Node state                   Answer
=============  ===========================  =====================================
read, write    free, core out of reset      done; the access starts
read, write    transfer running or a read   busy; the packet is not performed
               result waiting, or core in
               reset
collect        read result waiting          done; data beat replaced; node free
collect        read still running, or core  busy
               in reset
collect        nothing pending, or only a   error
               write in transfer
none           any                          0; nothing happens
=============  ===========================  =====================================

While the core is in reset every read, write and collect answers busy, a
collect with nothing pending included. The node is free for a new access as
soon as a write's acknowledge arrives; a new access accepted then starts once
the acknowledge has fallen. The node takes the beat right after a write's
header as its data, so a master sends the two beats of a packet on
consecutive cycles. After a ring reset the first header may come on the edge
given under Resets below, and a header that comes earlier is dropped whole.

A write takes effect exactly once, some ring cycles after its answer. A master
that needs the order of two accesses waits for the first: a write is complete
when a later read returns. Frames that arrive while the ring domain is in reset
are dropped (``ring_out_valid`` low).

Registers
~~~~~~~~~

=====  ==================  ======  ================================================
REG    Name                Access  Fields
=====  ==================  ======  ================================================
0x00   ``ID``              R       ``0x53474501``
0x01   ``CONTROL``         W       bit 0 ``START``: write 1 to start a layer
0x02   ``ENTRIES``         R/W     [10:0] entries each slice replays, 1 to 1024
0x03   ``ROWS``            R/W     [7:0] output-gradient rows, 1 to 128
0x04   ``STATUS``          R       bit 0 ``RUNNING``, bit 1 ``DONE``, bit 2
                                   ``LINK_BUSY`` (a router command is being
                                   served), bit 3 ``CLOCKS_ON``
0x05   ``LAYER_CYCLES``    R       ``clk`` cycles from ``START`` to the last beat
                                   of the last layer, saturating at 2^32-1;
                                   while a layer runs, the count so far
0x06   ``STALL_CYCLES``    R       cycles in the last layer in which issue was
                                   held while entries remained, saturating;
                                   while a layer runs, the count so far
=====  ==================  ======  ================================================

Other indices read zero, and writes to them or to read-only registers are
ignored. Bits outside a register's fields are ignored when written and read
zero. ``CONTROL`` reads zero. A ``START`` is ignored unless no layer runs,
no router command is being served, 1 <= ``ENTRIES`` <= 1024 and 1 <= ``ROWS``
<= 128. ``START`` clears ``DONE``, copies ``ENTRIES`` and ``ROWS`` for the
layer (later writes take effect at the next ``START``) and sets ``RUNNING``.
``RUNNING`` falls and ``DONE`` rises when the last beat has left on ``wgrad``
and every accumulate pipeline has drained. All registers reset to zero.

Ordering and resource outcomes
------------------------------

Two requests to one owner in one issue group
  The group is served over as many cycles as the largest number of requests
  to one owner, lower requester number first. Its results are those of that
  order, and the next group starts only after it.

Same-column requests at one owner
  Accumulation follows the owner's arrival order: issue-group order, and
  within a group lower requester number first. Within each run of consecutive
  arrivals to the same column in that order, the products are added in pairs
  from the start of the run, and each pair sum, or a last single product, is
  added into the accumulator in order. Timing never changes the result:
  requests one to five cycles apart give the same bits as back-to-back ones.

Load or unload during a layer
  The command waits, with ``router_rx_tready`` low, until the layer has ended
  and every accumulate pipeline has drained.

A ``START`` during a layer or a router command
  Ignored.

Ring accesses during a reset
  See the register ring table: busy during a core reset, dropped during a
  ring reset.

Back-pressure
  On ``router_tx`` the unload pauses; on ``wgrad`` issue stops and resumes
  with no lost, repeated or reordered beat. On ``router_rx`` the link takes
  beats only at its own pace.

Resets
------

``rst_n`` clears the core domain: every slice and every top unit on ``clk``,
and the core half of the ring handshake. ``ring_rst_n`` clears the ring node
and the ring half of the handshake. A reset of either domain alone also holds
the other domain's half of the handshake in reset, and each half leaves reset
only after the other domain's reset has ended and passed back through a
synchronizer. A register access in flight is then lost, never performed
twice. A read result that waits in the node can still be collected until the
core reset reaches the ring domain, and is lost after that.

Each reset must stay low for at least 40 ns (43 ``clk`` cycles and 4
``ring_clk`` cycles). The core reset passes a two-stage synchronizer, one top
register and one slice register, and must also reach the ring domain through
its synchronizer and come back; the 4 ring cycles cover that path.

No port accepts a transfer while the logic behind it is in reset. The core
reset is synchronized, so ``router_rx_tready``, ``router_tx_tvalid`` and
``wgrad_tvalid`` fall within three ``clk`` edges after ``rst_n`` falls and
stay low until the reset has ended and passed the synchronizer.
``ring_out_valid`` stays low during a ring reset in the same way. The first
transfer may come on the third ``clk`` edge after ``rst_n`` rises, and a ring
master's first header on the third ``ring_clk`` edge after ``ring_rst_n``
rises. A release that falls close to an edge can take one edge more to pass
the synchronizer, so a ring master that does not time its release against
``ring_clk`` sends its first header on the fourth edge.

A write whose acknowledge has already left the core when a core reset
arrives completes and is performed once. Any request or acknowledge raised
after the reset has reached its domain is never answered across it.

Slice partition ports
---------------------

Each ``sge_slice`` instance connects to the top through the ports below.
Every input is captured by a register in the slice, and every output comes
from a register in the slice; the top registers both ends too.

=====================  ===  =====  ==============================================
Port                   Dir  Width  Function
=====================  ===  =====  ==============================================
``clk``                in   1
``rst_n``              in   1      synchronous core reset from the top register
``scan_en``            in   1
``scan_in``            in   8
``scan_out``           out  8
``req_out_valid``      out  1      a nonzero issued by this slice
``req_out_owner``      out  3
``req_out_column``     out  8
``req_out_weight``     out  16
``req_out_grad``       out  64     the entry's output-gradient row
``req_in_valid``       in   1      a request for this slice as owner
``req_in_op``          in   2      0 accumulate, 1 load, 2 unload
``req_in_addr``        in   11     accumulate: column in [7:0]; load: MEM in
                                   [10:9] and word address; unload: half-row
                                   address in [8:0]
``req_in_weight``      in   16
``req_in_data``        in   64     accumulate: output-gradient row; load: word
``gather_out_valid``   out  1      activation row, or an unloaded half row
``gather_out_data``    out  64
``gather_in_valid``    in   1      activation row for this slice's own entry
``gather_in_data``     in   64
``grad_valid``         out  1      one gradient per issue slot, in order
``grad_null``          out  1
``grad_data``          out  32
``grad_credit``        in   1      one gradient slot freed in the top
``ctrl_clock_en``      in   1      opens the slice's root clock gate
``ctrl_start``         in   1      start of a layer
``ctrl_issue_en``      in   1      issue one entry
``ctrl_drain``         in   1      the layer's last request has been sent
``ctrl_entries``       in   11     held from ``START`` to the end of the layer
``ctrl_rows``          in   7      ``ROWS`` modulo 128
``status_ready``       out  1      primed to issue
``status_acc_idle``    out  1      accumulate pipeline empty, last write landed
=====================  ===  =====  ==============================================

The relations below hold at every slice and are what the top may rely on. An
input is *taken at edge n* when the slice's port register captures it on
rising edge n of ``clk``, and an output is *seen at edge n* when the top's
register captures it on that edge, so an output that the slice changes on
edge n is first seen at edge n+1.

``rst_n`` and ``ctrl_clock_en`` are registered on the slice's ungated clock
branch, and every other port register sits behind its root clock gate. The
gate is open on an edge when ``ctrl_clock_en`` was taken high at the edge
before, and on every edge of a reset. The top raises ``ctrl_clock_en`` four
cycles before it sends a ``ctrl_start`` or a request and lowers it eight
cycles after the last demand, so each relation falls on open edges. This
holds for ``START``, load and unload alike, on every edge: a command taken
while the enable is up sends its ``ctrl_start`` or first request once the
enable has been up four cycles, and one taken on the edge at which the
enable falls, or later, raises it again and waits four cycles afresh.

Requests and the gather return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===================================================  ========
``req_in_op``   Output on ``gather_out``                             Latency
==============  ===================================================  ========
0 accumulate    activation row at ``req_in_addr[7:0]``               3 edges
1 load          none
2 unload        accumulator half row at ``req_in_addr[8:0]``, which  3 edges
                is written to zero on the same edge
==============  ===================================================  ========

The latency is fixed. An accumulate or unload taken at edge n is seen on
``gather_out`` at edge n+3, whatever the accumulate loop is doing, and
``gather_out_valid`` is never high at an edge that does not match such a
request three edges earlier. In the specification's pipeline this is the
``req_in`` register at edge 4, the activation read at edge 5 and the
``gather_out`` register at edge 6, seen by the top's gather register at
edge 7.

Layer start and ``status_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``status_ready`` is low from reset until the slice is primed for a layer. If
``ctrl_start`` is taken at edge n, the row queue fetches its three rows, and
``status_ready`` is seen low through edge n+6 and high from edge n+7. The
time does not depend on ``ENTRIES``, ``ROWS`` or the memories' contents. It
stays high until the layer's last entry has been issued: if the
``ENTRIES``-th ``ctrl_issue_en`` after the start is taken at edge m,
``status_ready`` is seen high at edge m+1 and low from edge m+2 until seven
edges after the next ``ctrl_start``. It is never high before the row queue is
full.

Accumulates and ``status_acc_idle``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each accumulate puts one product into the owner's pairing stage, in the
order in which the accumulates are taken. The product waits there until an
event in the table releases it. Because a pair leaves the stage whole, the
product that waits always opens a new pair.

=====================================================  ============
Event                                                  Release edge
=====================================================  ============
the next accumulate, taken at edge p, is to the same   p, both
column (the two form a pair)
the next accumulate, taken at edge p, is to another    p
column
``ctrl_drain`` taken at edge d with no accumulate at   d
that edge
the product's own accumulate is taken with             d+1
``ctrl_drain`` at edge d and does not pair
=====================================================  ============

A product whose accumulate was taken at edge n and which is released at edge
r is in flight from edge n+2 through edge r+6. After its release it passes
the pair adder and the fetch, align and norm stages, and its write lands on
edge r+6.
``status_acc_idle`` is seen low at every edge at which some product is in
flight, and high at every other edge. Loads and unloads do not change it.

For example, take a lone accumulate to column 5 at edge 100. It waits in the
pairing stage, and ``status_acc_idle`` is seen low from edge 102. If the next
accumulate, also to column 5, comes at edge 140, the two are released as a
pair and ``status_acc_idle`` is seen high again at edge 147. A drain alone at
edge 140 gives the same. If the drain comes at edge 140 together with an
accumulate to column 9, the first product is released at 140 and the second at
141, and ``status_acc_idle`` is seen high at edge 148. After a layer's drain
it therefore rises at edge d+7 or d+8. It can also rise during a layer, seven
edges after a pair has left the pairing stage with nothing behind it.

Reset
~~~~~

``rst_n`` comes from a top register, and the slice registers it once more
before it acts. If ``rst_n`` is taken low at edge n, then from edge n+2
``req_out_valid``, ``gather_out_valid``, ``grad_valid`` and ``status_ready``
are seen low and ``status_acc_idle`` is seen high. They stay so through the
first edge after ``rst_n`` is taken high again, which covers the first cycle
after the release. At edge n+1 the outputs may still show the cycle before the
reset. A request or control pulse taken while ``rst_n`` is low, or at the
edge where it is first taken high again, is dropped, and every product in
flight is lost.

A monitor bound to each ``sge_slice`` instance checks these relations on
every ``clk`` edge of the testbench's twelve runs in the simulator (run record
*Slice port monitor and the top's mutant draw*). The sign-off command's bench
runs without it, because that command takes no bench that reaches inside the
design.
