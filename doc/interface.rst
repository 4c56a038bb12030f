Interface
=========

kokand-mfib takes one request per core-clock cycle on ``req_data`` and returns
one response for each accepted lookup or configuration packet on ``rsp_data``,
in request order, exactly 106 cycles later. There is no backpressure in either direction. This page gives
everything that you can see at the ports and in the table words, so that you can
verify the block from it.

Ports of mfib
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, may change at any time
   * - ``req_valid``
     - in
     - 1
     - clk
     - south, west of the spine axis
     - a request is present
   * - ``req_data``
     - in
     - 96
     - clk
     - south, west of the spine axis
     - lookup or configuration packet
   * - ``rsp_valid``
     - out
     - 1
     - clk
     - south, east of the spine axis
     - a response is present, driven from a register
   * - ``rsp_data``
     - out
     - 64
     - clk
     - south, east of the spine axis
     - lookup result or configuration response, driven from a register
   * - ``jtag_tck``
     - in
     - 1
     -
     - west
     - TAP clock, up to 50 MHz, asynchronous to ``clk``
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1 each
     - jtag_tck rising
     - west
     - TAP mode select and data in
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - out
     - 1 each
     - jtag_tck falling
     - west
     - TAP data out and its output enable (Shift-IR or Shift-DR)
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     - west
     - TAP reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - west
     - shift when high, capture when low (test mode only)
   * - ``scan_in``
     - in
     - 32
     - scan_clk
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan_clk
     - west
     - chain outputs

Request format
--------------

Bits 95 to 93 hold the packet kind. The other fields depend on it.

.. list-table::
   :header-rows: 1

   * - Kind
     - Packet
     - Response
   * - 0
     - lookup
     - lookup result
   * - 1
     - configuration write, the top generates the check bits
     - configuration response with the data written
   * - 2
     - raw configuration write, all 64 bits as given
     - configuration response with data bits 55 to 0 as given
   * - 3
     - configuration read
     - configuration response with the corrected data and the error flags
   * - 4 to 7
     - reserved
     - none: the packet is discarded at the decoder

.. list-table:: Lookup request
   :header-rows: 1

   * - Bits
     - Field
   * - 95:93
     - kind (0)
   * - 92:85
     - VRF, which selects root node VRF of level 0
   * - 84:53
     - IPv4 group address
   * - 52:21
     - IPv4 source address
   * - 20:12
     - ingress interface (511 is reserved and always fails RPF)
   * - 11:0
     - tag, returned in the result

.. list-table:: Configuration request
   :header-rows: 1

   * - Bits
     - Field
   * - 95:93
     - kind (1, 2 or 3)
   * - 92:89
     - trie level, 0 to 15
   * - 88
     - memory: 0 node memory, 1 result memory
   * - 87:79
     - word address: 0 to 511 for node memory (bit 8 selects the bank), 0 to
       255 for result memory (bit 8 is ignored)
   * - 78:64
     - reserved, write zero
   * - 63:56
     - check bits of a raw write, ignored by kinds 1 and 3
   * - 55:0
     - data of a write, ignored by kind 3

Response format
---------------

Bit 63 tells a lookup result from a configuration response.

.. list-table:: Lookup result
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62:37
     - zero
   * - 36
     - error: a word that the walk used had an uncorrectable (double-bit) error
   * - 35
     - RPF pass
   * - 34:32
     - hit class
   * - 31:12
     - multicast group index of the winning entry
   * - 11:0
     - tag of the request

.. list-table:: Hit class
   :header-rows: 1

   * - Code
     - Class
     - Condition
   * - 0
     - miss
     - no group match, or an error
   * - 1
     - (\*,G/m)
     - no source match, group match shorter than 32
   * - 2
     - (\*,G)
     - no source match, group match of length 32
   * - 3
     - (S/n,G)
     - source match shorter than 32
   * - 4
     - (S,G)
     - source match of length 32

A miss reports group index 0 and RPF fail. A result with the error bit set
reports class miss, group index 0 and RPF fail, whatever the walk found.

.. list-table:: Configuration response
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1
   * - 62
     - uncorrectable error in the word read (kind 3 only)
   * - 61
     - single-bit error corrected in the word read (kind 3 only)
   * - 60
     - zero
   * - 59:57
     - kind of the request (1, 2 or 3)
   * - 56
     - zero
   * - 55:0
     - kinds 1 and 2: data bits 55 to 0 of the request. Kind 3: the word's data
       after correction

A configuration response carries no tag. Because responses keep request order,
you match it to its request by position.

Table words
-----------

Each trie level has a node memory of 512 words in two banks of 256 (address bit
8 selects the bank) and a result memory of 256 words. Every word is 64 bits:
data in bits 55 to 0 and the SEC-DED check bits in bits 63 to 56.

.. list-table:: Node word
   :header-rows: 1

   * - Bits
     - Field
   * - 55:41
     - internal bitmap, 15 bits. Bit k marks the prefix of length l and value v
       inside the stride, where k = 2^l - 1 + v and l is 0 to 3
   * - 40:25
     - external bitmap, 16 bits. Bit n marks a child for nibble n, or at depth 7
       the /32 prefix that ends with nibble n
   * - 24:16
     - child base, a node address in the next level
   * - 15:8
     - result base, a result address in this level
   * - 7:3
     - reserved, write zero
   * - 2:1
     - class override, read only at the root of a source walk: 0 none, 1 the
       group result is (\*,G/m), 2 or 3 the group result is a miss. It applies
       even when the empty bit is set.
   * - 0
     - empty: the node matches nothing and has no child

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
   * - 55:36
     - multicast group index
   * - 35:27
     - RPF interface 0
   * - 26:18
     - RPF interface 1
   * - 17:9
     - RPF interface 2
   * - 8:0
     - source root: the node address, in the level after the end of the group
       walk, where the source walk starts

An RPF slot that holds 511 is unused. Fill used slots first.

SEC-DED code
------------

The code is an extended Hamming (72,64) code shortened to (64,56). Give each
data bit i (0 to 55) the column h(i), the i-th 7-bit number, in increasing
order, that has at least two bits set (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15,
17, and so on). Check bit j (bit 56 + j of the word, j = 0 to 6) is the XOR of
the data bits whose column has bit j set. Bit 63 makes the parity of the whole
64-bit word even.

On a read, the syndrome s is the recomputed check bits 6 to 0 XOR the stored
ones, and p is the parity of all 64 stored bits.

.. list-table::
   :header-rows: 1

   * - s
     - p
     - Outcome
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single-bit error: data bit i is flipped back where s = h(i). Where s is
       zero or has one bit set, a check bit was hit and the data is unchanged.
       Where s matches no column, the word is treated as uncorrectable
   * - not 0
     - 0
     - uncorrectable (double-bit) error

Correction is applied on every read. The error flag of a lookup is taken only
from the reads that the lookup uses.

Lookup
------

The group walk starts at level 0 at node VRF, at depth 0. At depth d it uses
nibble d of the group address (bits 31-4d to 28-4d). The source walk uses the
source address in the same way, with its own depth counting from 0.

In each node the longest match wins: the /32 prefix of the external bitmap at
depth 7, then internal prefixes of length 3, 2, 1 and 0. The result address is
result base plus the count of internal bits below the matched internal bit, or,
for a /32 prefix, result base plus the count of all internal bits plus the count
of external bits below the nibble. At depths 0 to 6 a set external bit for the
nibble gives a child at child base plus the count of external bits below the
nibble. Addresses wrap modulo the memory size. An empty node matches nothing and
has no child.

A group match replaces the carried result and sets the class to (\*,G) for a
/32 prefix or (\*,G/m) otherwise. A source match replaces the carried result and
sets the class to (S,G) for a /32 prefix or (S/n,G) otherwise.

The group walk ends at a node with no child for the nibble, or after depth 7.
If the class is then a miss, the lookup is complete. Otherwise the source walk
starts at the next level at the source root of the carried result. At the root
node of a source walk, a class override of 1 sets the carried class to
(\*,G/m), and 2 or 3 set it to miss, before the node's own source match is
applied. The source walk ends at a node with no child, or after depth 7. The
result is the carried result and class after the last level.

The RPF check passes when the ingress interface is not 511 and equals one of the
three RPF slots of the winning entry. A miss always fails.

What a lookup finds
-------------------

For a table of routes, each a group prefix P with either no source (\*,P) or a
source prefix (S/n,P), the answer for a lookup of (S,G) in a VRF is defined as
follows, and the table builder must produce words that give it.

1. Let P be the longest group prefix matching G that has at least one route.
   Where there is none, the answer is a miss.
2. Where some (S/n,P) route matches S, the answer is the one with the longest
   source prefix.
3. Otherwise the answer is the longest (\*,Q) route where Q matches G, with class
   (\*,G) if Q is a /32 and (\*,G/m) otherwise. Where there is none, it is a
   miss.

Q may be shorter than P: a group that has only (S,G) routes falls back to the
best (\*,G/m) route, or to a miss. The builder stores, for such a P, a result
word that holds the fallback's group index and RPF slots (or index 0 and three
unused slots) and a source root whose node carries the class override.

The walk never backtracks, so every source trie must sit at the level after
each node where a walk carrying that group result can end, at the same node
address in each of those levels. The model's table builder obeys this rule.

Ordering
--------

Every packet takes one slot of the pipeline and sees the table as it stands
after all earlier packets.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - write, then a lookup or read of the same word in the next cycle
     - the lookup or read sees the new word
   * - lookup or read, then a write of the same word in the next cycle
     - the lookup or read sees the old word
   * - two writes of one word in consecutive cycles
     - the later write stands
   * - writes to different levels or memories
     - independent; their order is free
   * - any packets
     - responses leave in request order, one cycle apart as the requests were

Every write, including a raw write, returns a configuration response.

Latency and reset
-----------------

The response to a request sampled at rising edge n of ``clk`` leaves the result
register at edge n + 106 and stays on the
port for one cycle.

``rst_n`` is sampled by a two-stage synchronizer, and the reset travels through
three more registers to every stage. When ``rst_n`` is first sampled low at
edge k, every stage is in reset from edge k + 5: the request register takes no
request sampled at edge k + 5 or later, and ``rsp_valid`` is low from edge
k + 5. Requests sampled at edges before k + 5 whose responses have not left by
then are lost. A write among them has either written its word or left it
unchanged; the rest of the table is kept. When ``rst_n`` is first sampled high at edge m, every stage leaves
reset together and the first request accepted is the one sampled at edge m + 5.
Keep ``rst_n`` low for at least two cycles, and at power-up until ``clk`` has
run for 16 cycles. A core reset keeps the table.

``jtag_trst_n`` low, or the Test-Logic-Reset state, resets the TAP alone. A
``jtag_trst_n`` low pulse of any width resets the TAP fully. The reset returns
``test_mode`` to 0, stops a running MBIST and clears its status. Lookups go on
undisturbed.

Outside test mode ``scan_en`` reaches no register, so it may toggle while
lookups, configuration packets or MBIST run (another engine may be shifting).
From edge 3 after the Update-DR that sets ``test_mode`` until the request port
opens after the exit, no request is answered and ``rsp_valid`` and ``rsp_data``
carry no responses: ``rsp_valid`` may be high and must be ignored. Responses due
in that time are lost, and a write among them has either written its word or
not.

A core reset in test mode or at its exit does not shorten the exit's own reset.
The request port then opens after both, at edge m + 5 of the core reset or at
the exit's opening, whichever is later, and nothing captured in test mode is
answered or written.

TAP
---

The instruction register is 4 bits and captures 0001. IDCODE is selected after
a TAP reset. Codes not listed select BYPASS. As IEEE 1149.1 has it, the
instruction and the data registers' settings take effect on the falling edge of
``jtag_tck`` in Update-IR and Update-DR, and a TAP reset on the falling edge in
Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - 0001
     - IDCODE
     - identification, 0x1F1B0001
     - 32
   * - 1111
     - BYPASS
     - bypass
     - 1
   * - 0100
     - SCAN_CONFIG
     - bit 0 test_mode, bit 1 two capture pulses (else one)
     - 2
   * - 0101
     - MBIST_CONTROL
     - bit 0 start: Update-DR with a 1 starts one MBIST run
     - 1
   * - 0110
     - MBIST_STATUS
     - bit 0 done, bit 1 pass, bit 2 aborted, then 54 records (read only)
     - 489

Data registers shift least significant bit first. SCAN_CONFIG captures its
current value. MBIST_CONTROL captures 0. The IDCODE's manufacturer field (bits
11 to 1) is 0 and fixed in the netlist.

MBIST_STATUS record r (0 to 53) is bits 3 + 9r to 11 + 9r: bits 7 to 0 of the
record hold the first failing address and bit 8 is set once the macro has
failed. Record r belongs to slice r / 9 and macro r mod 9, in the order level A
node bank 0, level A node bank 1, level A result memory, then the same for
levels B and C. Slice numbers follow the walk: 0 to 2 are the west column from
south to north, 3 to 5 the east column from north to south. Pass and the records read as
zero until done is set.

MBIST
-----

Update-DR of MBIST_CONTROL with bit 0 set starts a run. The request port closes
when the sequencer sees the start, 4 ``clk`` cycles after the falling edge of
``jtag_tck`` in Update-DR, and packets are dropped without a response until the
run ends. A run clears done, pass, aborted and the records when it starts, and
an Update-DR with a 1 during a run is ignored. The pipeline drains for 128
cycles, and the sequencer then runs March C-

  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

on all 54 SRAMs at once, first with a checkerboard background and then with its
inverse. In the checkerboard, bit j of the word at address a is 1 when j + a is
odd. "0" is the background and "1" its inverse. Each macro keeps a sticky fail
bit and the first failing address. The run takes 5,120 cycles of operations and
ends with done set, pass set when no macro failed, and the request port open
again. The table is overwritten: rewrite it before lookups.

A core reset during a run aborts it: done stays 0, aborted is set, and the run
does not restart. A core reset leaves aborted as it is. A start meets a core
reset when the stages are in reset (from edge k + 5 of a reset first sampled at
edge k, see Latency and reset) at the edge at which the sequencer sees the start,
4 ``clk`` cycles after the falling edge in Update-DR: that start is aborted in
the same way. A reset whose stages leave reset before that edge lets the run
start, and one that begins later aborts the run under way, so every start ends
with done or aborted set.

A TAP reset stops a run and clears the status. The request port opens again
3 ``clk`` cycles after the TAP reset (the falling edge of ``jtag_tck`` in
Test-Logic-Reset, or the fall of ``jtag_trst_n``), also when the reset comes
before the sequencer has seen the start. A start that the sequencer sees before
the TAP reset reaches it closes the port from that edge until it opens again.

A core reset after a run clears done, pass and the records. Pass and the
records read as zero in every status captured from edge k + 5 of that reset
(see Latency and reset). Done reaches the TAP through a two-stage synchronizer
on TCK, so a status captured at either of the next two rising edges of TCK can
still show done set, with pass and the records already zero.
