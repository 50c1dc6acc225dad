Khaki-MMA interface
===================

Khaki-MMA computes C = A x W for one block at a time, where A is 16 rows by K of
signed 8-bit activations, W is K by 32 columns of signed 8-bit weights and C is
16 by 32 of 32-bit two's-complement sums, with K from 1 to 256. No rounding or
saturation occurs at that depth. A host drives the engine through a command
port, a load port and an unload port, all on ``core_clk``. A configuration ring
on its own clock reaches the registers. This document gives what is seen at the
ports and registers, and is meant to be enough to build a testbench from.

Ports
-----

Every port is on ``core_clk`` unless the table says otherwise. Every valid/ready
port transfers on a rising edge where both are high. Every output is driven
from a register, and no ready depends on the valid or data of its own port.
Once ``unload_valid`` is high, it stays high and ``unload_data`` and
``unload_last`` stay unchanged until the beat is taken, unless a core reset
begins. A host may lower ``cmd_valid`` or ``load_valid``, or change their
data, before the transfer.

==================  =====  =====  ==============================================
port                dir    width  meaning
==================  =====  =====  ==============================================
``core_clk``        in     1      core clock, 1.0 GHz
``core_rst_n``      in     1      core reset, active low, asynchronous assertion
``ring_clk``        in     1      ring clock, 200 MHz, asynchronous to core_clk
``ring_rst_n``      in     1      ring reset, active low, asynchronous assertion
``cmd_valid``       in     1      command valid
``cmd_ready``       out    1      command ready
``cmd_data``        in     64     command word
``load_valid``      in     1      load beat valid
``load_ready``      out    1      load beat ready
``load_data``       in     256    load beat
``unload_valid``    out    1      unload beat valid
``unload_ready``    in     1      unload beat ready
``unload_data``     out    256    unload beat
``unload_last``     out    1      last beat of an unload
``irq_fault``       out    1      residue fault interrupt, active high, level
``ring_in_valid``   in     1      ring byte valid (ring_clk)
``ring_in_data``    in     8      ring byte (ring_clk)
``ring_out_valid``  out    1      ring byte valid (ring_clk)
``ring_out_data``   out    8      ring byte (ring_clk)
``ring_node_id``    in     3      node number strap, static
``scan_enable``     in     1      scan shift enable, low in functional mode
``scan_in``         in     13     scan chain inputs
``scan_out``        out    13     scan chain outputs
==================  =====  =====  ==============================================

The scan ports are for the tester alone. In functional mode ``scan_enable`` is
held low and ``scan_in`` is ignored.

Commands
--------

A command is one 64-bit word. Bits 63 to 60 hold the opcode. Commands with any
other opcode are accepted and discarded. Fields not listed must be zero.

Load (opcode 1)
~~~~~~~~~~~~~~~

A load opens up to two transfers on the load port, one into an activation
buffer and one into a weight buffer. A transfer with zero beats is empty.
An empty transfer changes no buffer state, whatever its done bit.

=======  ==============  =========================================================
bits     field           meaning
=======  ==============  =========================================================
59       ``act_buf``     activation buffer, 0 or 1
58       ``act_done``    the buffer becomes loaded after this transfer
57:50    ``act_addr``    first activation word address
49:42    ``act_beats``   activation beats, 0 to 128
41       ``wgt_buf``     weight buffer, 0 or 1
40       ``wgt_done``    the buffer becomes loaded after this transfer
39:32    ``wgt_addr``    first weight word address
31:23    ``wgt_beats``   weight beats, 0 to 256
=======  ==============  =========================================================

Activation beat n of a transfer writes word ``act_addr + 2n`` with bits 127:0
and word ``act_addr + 2n + 1`` with bits 255:128, addresses modulo 256. Weight
beat n writes word ``wgt_addr + n``. An activation word at address k holds
A[i][k] for row i in bits 8i+7:8i. A weight word at address k holds W[k][j] for
column j in bits 8j+7:8j.

The beats carry no type. Their order follows from the load command alone: while
both transfers have beats left, the beats come activation, activation, weight,
and once one transfer is finished the rest of the other follow. For example a
load of 128 activation beats and 64 weight beats sends A A W repeated 64 times,
and a load of 128 and 256 sends A A W 64 times and then 192 weight beats.

Compute (opcode 2)
~~~~~~~~~~~~~~~~~~

=======  ===============  ======================================================
bits     field            meaning
=======  ===============  ======================================================
59       ``act_buf``      activation buffer
58       ``wgt_buf``      weight buffer
57:50    ``k_minus_1``    depth K minus 1 (K from 1 to 256)
49:47    ``slot``         result slot, 0 to 7
46       ``act_release``  free the activation buffer after the block's last read
45       ``wgt_release``  free the weight buffer after the block's last read
=======  ===============  ======================================================

A compute reads words 0 to K - 1 of both buffers and writes C into the result
slot. Row i of C uses A[i][0..K-1] and column j uses W[0..K-1][j].

Unload (opcode 3)
~~~~~~~~~~~~~~~~~

=======  ========  =============================================================
bits     field     meaning
=======  ========  =============================================================
59:57    ``slot``  result slot to send on the unload port
=======  ========  =============================================================

An unload sends 64 beats. Beat b carries column c = b mod 32 and rows
8 (b div 32) to 8 (b div 32) + 7, with row 8 (b div 32) + q in bits
32q + 31:32q. ``unload_last`` is high on beat 63.

Buffers, slots and order of execution
-------------------------------------

The engine has two activation buffers, two weight buffers and eight result
slots. Each operand buffer is free, loading, loaded or in use, and each slot is
free, filling, full or unloading. All are free after a core reset.

=====================================  =========================================
event                                  state change
=====================================  =========================================
load starts with a non-empty transfer  its buffer becomes loading
transfer with done set ends            its buffer becomes loaded
compute starts                         both buffers in use, slot filling
compute's last read of a buffer        buffer free if its release bit is set,
                                       otherwise loaded
last result word written               slot full
unload starts                          slot unloading
unload's last read                     slot free
=====================================  =========================================

Commands go to three queues, one each for loads, computes and unloads, and each
queue runs in order. The queues run apart, and meet only through the buffer and
slot states:

* A load starts when the previous load has taken all its beats and each buffer
  that it writes is free or loading. Until then ``load_ready`` stays low.
* A compute starts when both its buffers are loaded, its slot is free, no
  bypass-map write is waiting (see Spare column), and the start gap below has
  passed.
* An unload starts when its slot is full.

Each queue holds four commands. A command leaves its queue when it starts,
and a load with both transfers empty leaves it on reaching its head. A command
waits in an input stage of three entries until its queue has room, and holds
back the commands behind it. In steady state the port takes one command every
two cycles.

A command that waits for a later one can therefore stop the engine for good.
The host must keep this order on the command port, so that every command
waits only for earlier ones:

* The loads that fill a compute's buffers come before it.
* A load into a buffer that earlier commands leave loaded or in use comes
  after the compute that frees it.
* The unload of a slot comes after the compute that fills it and before any
  compute that uses the slot again.

A compute may use a buffer that the previous compute still reads, if that
compute leaves it loaded.

For example, take a load of activation buffer 0 and weight buffer 0 with done
set, then a second load of activation buffer 0 and a load of activation
buffer 1, then a compute on buffer 1 and a compute on buffer 0 with
``act_release``. The second load waits for the compute on buffer 0, the load
of buffer 1 waits behind it, and the compute on buffer 1, which is ahead in
the compute queue, waits for that load. With the second load sent after the
compute on buffer 0, every command completes. In the same way, five loads that
wait for computes sent after them fill the load queue and the head of the
input stage, and those computes are never taken.

When both are ready in the same cycle, a result-buffer write of the drain wins
over an unload read of the same buffer, so the drain never stalls and the
unload waits.

The array and the drain have fixed latencies. A compute that is taken with no
command waiting ahead of it, its buffers and slot ready, the array idle and no
bypass-map write waiting starts a fixed number of cycles later, and each
result reaches the error log a fixed number of cycles after its PE completes.

Start gap
~~~~~~~~~

Results leave the array in the order in which blocks finish, so block n + 1
starts at least K(n) cycles after block n, and so that it also finishes at
least 32 cycles after it, at least K(n) - K(n+1) + 32. A K = 256 block followed
by a K = 4 block therefore starts 284 cycles after it. The start gap changes no
result, only timing.

Host load schedule
~~~~~~~~~~~~~~~~~~

At K = 256 with each weight block used for four activation blocks, the host
sends:

1. A load of activation block 0 into buffer 0 and the whole of weight block 0
   (256 beats) into weight buffer 0, both with done set.
2. For each later activation block n (n = 1 to 15), a load of that block into
   activation buffer n mod 2 (128 beats, done set) and, for n below 13, a
   quarter (64 beats) of weight block (n + 3) div 4 into weight buffer
   ((n + 3) div 4) mod 2, at word address 64 ((n + 3) mod 4), with done set on
   the fourth quarter only.
3. Computes in block order, each after the load of its activation block, with
   ``act_release`` set, and ``wgt_release`` set on the fourth use of a weight
   block. The load of block n (n from 2) comes after the compute of block
   n - 2, which frees its activation buffer and, for blocks 5 and 9, its
   weight buffer.
4. The unload of each slot after its compute.

In this schedule the activation buffers set the rate: the idle activation
buffer is written on every cycle while the other is read.

Throughput
~~~~~~~~~~

The ``ACTIVE`` register holds the number of cycles from the first MAC cycle
after it was cleared to the latest MAC cycle since then, idle gaps included.
A write to ``ACTIVE`` clears it, also in a cycle that would count.
A block alone is active for K + 46 cycles (PE (15, 31) finishes 46 cycles
after PE (0, 0)). Sixteen blocks at K = 256 with a block
period of P cycles give 15 P + 302 active cycles, and the engine's throughput is
16 x 16 x 32 x 256 MACs divided by that count. The requirement is at least 480
of the peak 512 MACs a cycle.

Residue check and error log
---------------------------

Each PE keeps the mod-3 residue of its sum, built from the residues of its
operands. The drain collector checks every result against its residue. The
residue of a 32-bit two's-complement value v with unsigned reading u and sign s
is (u mod 3 - s) mod 3, because 2^32 mod 3 = 1. On the first mismatch the error
log records the result's row (0 to 15) and column (0 to 31) and the result
slot (0 to 7) of the block that the result belongs to, and counts later
mismatches. Mismatches seen in the same cycle are taken in order of row. The
log holds until it is cleared. A mismatch in the cycle of a clear starts the
new log, with that mismatch's row, column and slot. The unloaded result is the
value as it left the array, with the flipped bit, so the host can see it.

The four tile rows drain one after another, so in some cycles one tile row
still drains a block while the tile row above it already drains the next
block. The slot is then that of the recorded row's own block, whichever block
the other rows hold. The count takes mismatches of every block, and the log
does not say which block a counted mismatch came from.

The slot names a place in the result buffers, not a compute. A later compute
can fill the same slot again before the host reads the log, and a clear also
drops every mismatch that arrived between the host's read and the clear. With
a count of 0 the block to compute again is one that drained into the recorded
slot since the last clear (or since reset), and the log does not say which if
the slot was filled more than once since then. With a count above 0, every
block that drained since the last clear is suspect. While the log is not
valid, and after reset, row, column and slot read 0.

A block's mismatches are in the log before the first beat of its unload. A
host that reads the log after the first beat of each unload and before it
sends another compute into that slot, and that clears only after such a read
and when every compute that it has sent has been unloaded, never meets either
case. ``STATUS`` reading 0 is not enough for a clear, because a compute that
waits for its buffers is in neither the array nor the drain.

The slot field is new in release 1.1. In release 1.0 bits 11:9 read 0.

``irq_fault`` is high while the log is valid and ``CONTROL.irq_enable`` is
set, one ``core_clk`` cycle behind both.

Error injection
~~~~~~~~~~~~~~~

A write to ``INJECT`` with ``arm`` set chooses a logical row, column and bit.
The PE at that position flips that bit of its sum in the next block it
completes, once. A tile keeps one pending injection, so a second arm for the
same tile before the first has flipped replaces it; arms in different tiles
are independent. The logical column is mapped to a physical one through the
bypass map in force when the block completes. An arm that arrives in the
cycle in which that PE completes a block applies to its next block. A write
with ``arm`` clear changes only the register, and a pending injection stays. A
flip changes the value by 2^b, which is never 0 mod 3, so the log always
records the injected row and column.

Spare column
------------

Each tile holds 4 rows by 8 columns of PEs and a spare column. A tile's field in
``BYPASS_LO`` or ``BYPASS_HI`` marks one of its physical columns (0 to 7)
faulty. The column is then bypassed by activations, weights and drain, and the
spare takes the last logical position. Results are the same with or without a
column bypassed.

A write to a bypass register is held, with its ring answer, until the array and
the drain are empty, because a change in mid-block would corrupt results that
the residue check cannot see. While such a write waits, no compute starts, so
the write completes once the running blocks have drained, even while the
compute queue is full.

Registers
---------

Registers are 32 bits wide and reached over the ring.

=======  ==============  ======  ===============================================
address  name            access  contents
=======  ==============  ======  ===============================================
0x00     ``ID``          R       0x4B4D0001
0x01     ``CONTROL``     RW      bit 0 ``irq_enable``
0x02     ``BYPASS_LO``   RW      tiles 0 to 7, 4 bits each
0x03     ``BYPASS_HI``   RW      tiles 8 to 15, 4 bits each
0x04     ``INJECT``      RW      bits 4:0 bit, 9:5 column, 13:10 row, 31 arm
0x05     ``ERROR_LOG``   R, W1C  bits 3:0 row, 8:4 column, 11:9 slot,
                                 19:12 count, 31 valid
0x06     ``STATUS``      R       bit 0 a block is in the array or the drain
0x07     ``ACTIVE``      R, W    active cycles, any write clears
=======  ==============  ======  ===============================================

Tile t = 4 x (tile row) + (tile column) holds array rows 4 (t div 4) to
4 (t div 4) + 3 and columns 8 (t mod 4) to 8 (t mod 4) + 7. Its bypass field is
bits 4 (t mod 8) + 3 : 4 (t mod 8) of its register: bit 3 enables the bypass
and bits 2:0 give the faulty physical column. Reset value of every register is
0, except ``ID``.

A write to ``ERROR_LOG`` with bit 31 set clears the log and its count. The count
saturates at 255. Bits that the table does not list read 0 and ignore writes,
except in ``INJECT``, which reads back as written. A read or write of any
other address, or a write to a read-only one, gets an error answer and changes
nothing.

Configuration ring
------------------

The ring carries bytes on ``ring_clk``. A packet is a run of bytes on
consecutive cycles with ``ring_in_valid`` high; any idle cycle ends a packet,
and a request cut short by one is dropped without an answer.

=====  ===========  ===========================================================
byte   bits         meaning
=====  ===========  ===========================================================
0      7            answer (1) or request (0)
0      6            write (1) or read (0)
0      5            error, in answers only
0      4:2          node number
0      1:0          zero
1      7:0          register address
2..5   7:0          data, least significant byte first
=====  ===========  ===========================================================

A write request and a read answer have six bytes. A read request, a write
answer and an error answer have two. A request longer than its
format is dropped without an answer. A node takes every request whose node
number equals ``ring_node_id`` and forwards every other byte unchanged one
cycle later, including answers and requests for other nodes. Forwarding is
never delayed.

Only one request may be unanswered on the whole ring. The ring master sends a
packet only after the answer to its previous request has come back (or, for a
node number that no node has, the request itself), and leaves at least one
idle cycle between packets. A node sends its answer once its input has been
idle for two cycles. If a byte arrives while a node sends an answer, the byte is
forwarded in its place and the answer is lost, so a master that breaks the rule
above loses answers. The last byte of an answer leaves the node within 40 ring
cycles of the last byte of its request, except for a held bypass write and a
request that waits in the core behind one.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. No port accepts a transfer while the logic behind it is in
reset, and ``cmd_ready``, ``load_ready``, ``unload_valid``, ``irq_fault`` and
``ring_out_valid`` are low during a reset of their domain.

==============  ===========================================================  ===========================
reset           clears                                                       minimum length
==============  ===========================================================  ===========================
``core_rst_n``  the whole core domain: queues, buffer and slot states,       32 core_clk and 4 ring_clk
                registers, error log, the array and drain. Buffer and        cycles
                result contents are kept but undefined.
``ring_rst_n``  the ring node alone. Registers and the core domain are       4 ring_clk cycles
                unchanged, and a request in flight is completed or dropped
                whole.
==============  ===========================================================  ===========================

A node drops the whole of a packet that begins before the third ``ring_clk``
edge after ``ring_rst_n`` rises, may drop one that begins at the third, and
handles one that begins later normally. A dropped packet is neither answered
nor forwarded. A ring reset ends any answer that the node has not finished
sending. After a ring reset the node starts by treating the core as in reset,
and answers with an error until it has seen the core out of reset, which
takes at most 4 ring cycles after both resets have ended. A ring reset alone
never changes a register.

During a core reset the ring node answers every request with an error. A core
reset while a write is in flight may or may not apply it, and then clears the
register. Its answer is an error, unless the core had already carried out the
write, in which case the answer is a normal one if the node's synchronizers
pass the acknowledge before the core reset, and an error otherwise. A write
that the core refuses is acknowledged too, and its answer stays an error. An
answer whose first byte leaves more than 6 ring_clk cycles after the core reset
began is always an error. The core accepts its first command within 8 core_clk
cycles of the end of a core reset.

Unknown outputs
---------------

No output is unknown after both resets have been applied for their minimum
length. ``unload_data`` is defined only while ``unload_valid`` is high.
