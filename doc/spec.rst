bicske-dds specification
========================

bicske-dds is a four-channel phase-coherent direct digital synthesizer for the
timing receiver of an accelerator RF reference network. It runs at 156.25 MHz
(6.4 ns) or 133.33 MHz (7.5 ns), the two speed grades of one layout, on IHP
SG13G2. Timestamped messages from the link receiver change the
frequency, slope, amplitude and phase of each channel in an exact cycle, and
four ramp players replay frequency and amplitude ramps from SRAM. Every channel
delivers two 16-bit samples per cycle (312.5 or 266.67 MS/s) to the DAC port.

The block is built as four copies of one tile macro (``dds_tile``, one channel
each) under a top level (``bicske_dds``) that holds the link interface, the time
base, the ramp players with their SRAMs, the APB register file and the DAC
output stage. Ports and registers are listed in the interface document; this
document gives the function, the arithmetic, the timing and the physical plan.

Conventions
-----------

- A cycle is one period of ``clk``. Cycle *c* is the period that follows
  rising edge *c*. A register "holds X in cycle *c*" when X was clocked in at
  edge *c*.
- Time is the value of the 64-bit time counter. The top and every tile keep
  their own copy, and all five read the same value in every cycle. A timestamp
  *T* names the cycle in which the counters read *T*.
- Phase is a 48-bit fraction of a turn. Frequency is phase per sample, also
  48 bits. Slope is the change of frequency per sample, a 32-bit two's
  complement value sign-extended to 48 bits. All phase and frequency
  arithmetic is modulo 2^48.
- The two samples of cycle *c* are called the pair of *c*: sample 0 (earlier)
  and sample 1 (later).

Data flow
---------

Link messages enter at the west edge (``link_rx``) and pass the merge into the
chain head register. The chain is a 130-bit register pipeline that runs west
to east through the tiles, one register per tile. Each tile takes the words
addressed to its channel, holds updates until their timestamp, and drives its
sample pair south to the DAC output register at the top.

Ramp players and the APB register file also feed the merge. The merge grants
one word per cycle with this priority:

1. link message (at most one every seven cycles),
2. ramp segment (round robin among the four players),
3. ramp command (round robin among the four players),
4. register write from the APB register file.

Link messages never wait, so a message accepted at edge *n* is always in the
chain head register in cycle *n* + 1 and in the chain register of tile *k* in
cycle *n* + 2 + *k*. Ramp segments come second because they carry the shortest
deadline (one segment duration, at least 16 cycles). Ramp commands and register
writes have no short deadline, but a register write must not wait without
bound, because the APB crossing waits for it. A register write that has waited
seven cycles therefore goes ahead of ramp segments and commands. Only a link
message can then delay it, and only by one cycle, so a register write waits at
most eight cycles in the merge (``make formal-merge`` proves the bound and
shows that it is reached).

Link message
------------

A link message is 128 bits:

============  ===========================================================
bits          field
============  ===========================================================
127:64        timestamp *T*
63:60         opcode
59:56         channel mask, bit *c* selects channel *c*
55:0          argument
============  ===========================================================

============  ==============  ===============================================
opcode        operation       argument
============  ==============  ===============================================
0             no operation    ignored
1             set frequency   47:0 frequency word *F*
2             set slope       31:0 slope *S* (two's complement)
3             set amplitude   15:0 amplitude *A* (unsigned)
4             realign         47:0 frequency word *F*
5             start ramp      7:0 start address in the channel's SRAM
6             stop ramp       ignored
7             set time        ignored; the timestamp field is the new time
8 to 15       unknown         ignored; counted in ``UNKNOWN_COUNT``
============  ==============  ===============================================

A message with an empty channel mask does nothing (set time and unknown
opcodes aside, which ignore the mask). The link receiver sends each message at
least 128 cycles before its timestamp and at most one message every seven
cycles.

Chain word
----------

The chain word is ``kind[1:0]`` in bits 129:128 above a 128-bit payload.

======  ==============  ===================================================
kind    meaning         payload
======  ==============  ===================================================
0       idle            ignored
1       link message    the message as received
2       ramp segment    see below
3       register write  71:68 channel mask, 67:64 register, 63:0 data
======  ==============  ===================================================

Ramp segment payload: bits 127:64 timestamp, 63:62 channel, 61 command flag
(1 for the first segment of a started ramp and for the closing segment of a
stop), 60:48 zero, 47:16 slope, 15:0 amplitude step.

Tile registers written over the chain:

========  =============  ===================================================
register  name           data
========  =============  ===================================================
0         epoch          63:0, the epoch time
1         link delay     31:0, unsigned, 16 integer and 16 fraction bits of
                         a cycle
2         status clear   3:0, each set bit clears that tile status flag
========  =============  ===================================================

A register write takes effect in the cycle after it reaches the tile's chain
register. Other register numbers are ignored.

Channel state and sample generation
-----------------------------------

Each channel holds phase *p*, frequency *f*, slope *s*, amplitude *a* (16-bit
unsigned, 65535 is about full scale) and amplitude step *g* (16-bit two's
complement). All are zero after reset.

Per sample, frequency follows slope and phase follows frequency:
*f*\ :sub:`n+1` = *f*\ :sub:`n` + *s*, *p*\ :sub:`n+1` = *p*\ :sub:`n` +
*f*\ :sub:`n`. With (*p*, *f*) the state for the pair of cycle *c*, the pair
is (*p*, *p* + *f*), and without an update the state of *c* + 1 is

- *p'* = *p* + 2\ *f* + *s* (a three-operand 48-bit add),
- *f'* = *f* + 2\ *s*,
- *a'* = sat(*a* + *g*), saturated to 0 and 65535.

Updates
~~~~~~~

An update fires in its event cycle *E*, normally the cycle in which the
counter reads its timestamp. Every update first changes the pair of *E* + 1.
Frequency and ramp updates never touch the phase, so the output stays phase
continuous. Let *s*\ :sub:`new` and *g*\ :sub:`new` be the slope and step in
force after the updates of *E*. The state of *E* + 1 is:

- *p'* = *p* + 2\ *f* + *s* with the old *f* and *s*, or the realign phase;
- *f'* = *F* for set frequency or realign, otherwise *f* + *s* +
  *s*\ :sub:`new`;
- *s'* = *s*\ :sub:`new`;
- *a'* = *A* for set amplitude, otherwise sat(*a* + *g*\ :sub:`new`);
- *g'* = *g*\ :sub:`new`.

So a new frequency is first seen in sample 1 of the pair of *E* + 1, a new
slope applies from the step into that same sample, a new amplitude or step
applies to both samples of *E* + 1, and a realign sets sample 0 of *E* + 1.
With no update, *f* + *s* + *s*\ :sub:`new` equals *f* + 2\ *s*.

Where several updates fire in one cycle: the realign's *F* wins over a set
frequency; a link update of slope wins over a ramp segment's slope; a
ramp command wins over a ramp segment; the amplitude step comes only from
ramps, and set amplitude wins over the step for that cycle.

Sine and amplitude arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample of phase θ with amplitude *a* is computed bit-exactly as follows,
with *N* = ``COARSE_ENTRIES`` (64, 128 or 256) and *k* = log2 *N*:

1. Quadrant *q* = θ[47:46]. In-quadrant position *u* = θ[45:0], replaced by
   its bitwise complement ~\ *u* where *q*\ [0] is 1.
2. Coarse index *i* = *u*\ [45:46−\ *k*], residual *r* = *u*\ [45−\ *k*:34−\ *k*]
   (12 bits). The lower bits of *u* are dropped.
3. Offset from the middle of the coarse interval *d* = 2\ *r* − 4095, an odd
   number from −4095 to 4095.
4. Coarse table, *N* entries each: SIN_T[*i*] = min(round(sin((*i* + 0.5)
   π/(2\ *N*)) 2^16), 65535) and COS_T[*i*] = round(cos((*i* + 0.5) π/(2\ *N*))
   π/(2\ *N*) 2^20), where round() goes to nearest with ties away from zero.
5. First-order correction: *m* = max(0, SIN_T[*i*] + floor(COS_T[*i*] *d* /
   2^17)), the division an arithmetic shift. *m* lies in 0 to 65540, so it
   takes 17 bits. The floor can reach −1 next to zero phase, hence the clamp.
6. Amplitude and rounding: *v* = floor((*m* *a* + 2^16) / 2^17), which is the
   magnitude rounded to nearest with ties away from zero.
7. Sign and saturation: the sample is −\ *v* where *q*\ [1] is 1, else *v*,
   saturated to −32768 and 32767.

The tables are generated by the reference model's generator and committed
as ``rtl/tile/sine_table.sv``. The tile is built with *N* = 256, the size
that came nearest the planned 18,000 cells per tile at the first synthesis
(runs/synthesis.rst). At *N* = 256 the corrected magnitude *m* is within 1.7
LSB of sin(θ) 2^16, so the sample is within about 1.4 LSB of sin(θ) *a*/2.

At *N* = 256 the largest corrected magnitude is 65535 (entry 255 with *d* above
zero), so *v* never exceeds 32767 and the saturation of step 7 never acts.
From release 1.5 the tile's lanes are built without it. At 64 and 128
entries *m* reaches 65540 and 65537, *v* passes 32767, and the lane keeps
the saturation. ``make formal-unreachable`` proves the bound for every phase
and amplitude, and that the lane without the saturation gives the samples of
the lane with it.

Realign
~~~~~~~

A realign message carries a frequency word *F*. It loads the phase that an
oscillator of frequency *F* started at the epoch would have, so that channels
realigned at any time stay coherent with each other and with the epoch. For
the reference oscillator, sample 0 of cycle *t* has phase 2\ *F* (*t* −
epoch + *D*), where *D* is the link delay in cycles.

A realign that fires at time *t* sets *f'* = *F* and *p'* = floor(2\ *F* Δ /
2^16) mod 2^48, with Δ = ((*t* + 1 − epoch) mod 2^48) × 2^16 + delay, the
link delay register holding *D* × 2^16. Because the delay is a time, one
setting holds at every frequency. Epoch and link delay are taken as they are
when the realign reaches the tile.

The tile computes the product serially. It is ready ``REALIGN_CYCLES`` = 64
cycles after the realign reaches the tile. A realign whose arrival time
*t*\ :sub:`a` (the counter value in the cycle its word is in the tile's chain
register) leaves less than that, *T* < *t*\ :sub:`a` + 64, is retargeted to
*t* = *t*\ :sub:`a` + 64, computed for *t*, fired at *t* and flagged late.
A set time that leaves a pending realign with less than 64 cycles, or moves
the counter past it, retargets it the same way from the value that the tile's
counter loads (*V* + *k* + 1 in tile *k*), to that value plus 64.
The realign therefore always loads the epoch oscillator's phase for the cycle
in which it fires.

Pending updates
~~~~~~~~~~~~~~~

Each tile holds one pending event, with a valid bit for each field:
frequency, slope, amplitude and realign. A link update for the channel:

- merges into the pending event when the event is valid and has the same
  timestamp (a field that is already valid takes the newer value);
- otherwise replaces the pending event (all fields cleared, the new one set)
  and sets the sticky overrun flag if the replaced event had a valid field.

The event fires in the cycle the counter reaches its timestamp (for a realign,
its target). A set time that reaches the tile in the cycle in which an event
is decided to fire takes effect one edge later: the event fires as decided,
for the old time, with the late flag if its time is before the loaded count
*V* + *k* + 1, and its realign is not retargeted. An event whose time has already passed when it reaches the tile
fires at once: in the second cycle after its word is in the tile's chain
register. It then sets the sticky late flag. The fire decision is made one
cycle ahead from the pending register, so a message that reaches the tile in
the cycle in which the pending event is decided to fire is taken against an
empty register after the firing one.

Ramps
~~~~~

A ramp is a list of segments in a channel's SRAM, one 64-bit word each:

========  ==========================================
bits      field
========  ==========================================
63:32     slope (two's complement)
31:16     amplitude step (two's complement)
15:0      duration in cycles
========  ==========================================

Start ramp at time *T* with address *A*: segment 0 takes effect at *T*
(*T*\ :sub:`0` = *T*), and segment *j* + 1 at *T*\ :sub:`j+1` =
*T*\ :sub:`j` + max(duration\ :sub:`j`, 16). Addresses wrap at 256. A segment
of duration zero is the last one and stays in force. Each segment sets the
slope and amplitude step; frequency, phase and amplitude carry on from where
they are. Stop ramp at time *T* sets slope and step to zero at *T*, so the
frequency and amplitude stay as they are.

Ramp player. Each player keeps up to two waiting commands (start or stop) in
timestamp order. An arriving command first drops every waiting command stamped
at or after its own time, and is then kept. If both places are still taken, the
command is discarded and the player's sticky overrun flag is set. A kept start
command reads its segment 0 at once, and every kept command is sent to the tile
at once as a command segment (the closing segment of a stop has zero slope and
step). A running ramp sends segment *j* + 1 when the time reaches
*T*\ :sub:`j`, unless segment *j* is the last or *T*\ :sub:`j+1` is at or after
the earliest waiting command. When the time reaches a waiting command, it
becomes the running ramp, but never before its command segment has left the
player. A start that arrives after its time therefore sends its command
segment first and its segment 1 after it, so the tile's firing command does
not clear segment 1. After such a start, or a set time forward over a
running ramp, the player then sends the missed segments in order, each as
soon as its read and the merge allow (the pace is free), and each fires late
on arrival. Near a wrap of the time base through 2^64 the order of command
segment and segment 1 does not hold (doc/interface.rst, Wrap of the time
base).

Tile ramp queues. Each tile has a segment queue and a command queue, two
entries each, in timestamp order. An arriving segment (or command) first
drops every entry of its own queue stamped at or after its timestamp and is
then appended; if the queue is still full it is discarded and the ramp
overflow flag is set. The head of each queue fires in the cycle the counter
reaches its timestamp, or at once with the late flag if that has passed,
in the second cycle after its word is in the tile's chain register, as a
link update does. A firing command clears the segment queue, so old segments can never override a
started or stopped ramp. A segment that is due in the same cycle is dropped
without a flag. A word that arrives at the edge where its queue's head fires,
or where a command clears the segment queue, is placed against the queue as
it is after that edge.

Time and set time
~~~~~~~~~~~~~~~~~

The top and every tile count time from zero after reset, one step a cycle.
Set time with timestamp field *V*, accepted at edge *n*, makes every counter
read *V* in cycle *n* + 2, as seen from the top. The top's counter loads *V*
from the chain head at edge *n* + 2. Tile *k* sees the word in its chain
register in cycle *n* + 2 + *k* and loads *V* + *k* + 1, from its
``position`` strap, at the next edge, so it keeps counting the old time until
then and agrees with the top from cycle *n* + 3 + *k* on. Pending updates
keep their timestamps. Those whose time the counter has passed fire at once,
in the second cycle after the set-time word is in the tile's chain register,
and are flagged late; a pending realign is retargeted as above. Every
counter reads 0 in the cycle after the edge at which the core leaves reset,
and 1 in the first cycle in which ``link_ready`` is high.

Latency
-------

Each row is the cycle in which a stage's register holds the result for an
event in cycle *E*.

========  ===========================================================
cycle     stage
========  ===========================================================
*E* − 1   fire decision registered
*E*       new values feed the accumulator adders
*E* + 1   accumulator holds the new state, phase pair (*p*, *p* + *f*)
*E* + 2   quadrant fold, coarse index and residual
*E* + 3   coarse table read
*E* + 4   correction product
*E* + 5   corrected magnitude *m*
*E* + 6   amplitude product, low part
*E* + 7   amplitude product, summed
*E* + 8   round, sign and saturate
*E* + 9   tile ``dac_data`` register
*E* + 10  top ``dac_out`` register, at the port
========  ===========================================================

Every update type first changes the DAC port in cycle *E* + 10, on every
channel whose bit of ``DAC_ENABLE`` is set then (a disabled channel reads
the DAC's zero code of the format in force, see the interface). In general the port shows the pair of cycle *c* in cycle *c* + 9.
The requirement allows 12 cycles, so two register stages are spare.

The longest time from a link message to its tile is 6 cycles (tile 3: chain
register in cycle *n* + 5, fire decision in *n* + 6), so a message that
arrives 128 cycles ahead leaves 121 cycles, of which a realign needs 64.

A ramp segment is sent when the time reaches *T*\ :sub:`j` and must fire at
*T*\ :sub:`j+1` ≥ *T*\ :sub:`j` + 16. The player has it read ahead, and the
merge can delay it behind one link message, three other segments and one
register write that has waited seven cycles, so it is in the chain head by
*T*\ :sub:`j` + 7, in tile 3's chain register by *T*\ :sub:`j` + 11 and in
its queue by *T*\ :sub:`j` + 12, three cycles before the last decision. A
second register write cannot come within one segment, because each one needs
a whole APB handshake.

Resets
------

Both resets are synchronized in both edges to their own clock, ``rst_n`` in
two stages and ``presetn`` in three, so every register of a domain enters
and leaves reset on a clock edge and no macro sees an enable or address
change between edges. A reset needs its clock running.

``rst_n`` (core) clears the whole ``clk`` domain: the time counters, the
channel state and pipelines, the pending events and queues, the ramp players,
the chain, the ``clk``-domain register file (epoch, link delays, status,
``DAC_ENABLE``, which is set to 0xF so that every channel is enabled, and
``DAC_FORMAT``, which is cleared to two's complement) and the DAC register
(the port reads zero). SRAM contents survive a core reset, except during a
self-test run, which the reset ends with the tables undefined.
``link_ready`` is low while the core is in reset. A message accepted in the two
cycles after ``rst_n`` falls is lost with the rest of the state. The APB side
sees the core reset after its own synchronizer, answers every access to a core
target with ``apb_pslverr`` and no effect while it lasts, and aborts an access
that is waiting for the core.

``presetn`` (APB) clears the ``pclk`` domain only: the APB state machine and
the request flag. The held address, data and direction have no reset, so a
request that the core has already taken completes there unchanged, and one
that it has not taken is never seen. A transfer whose setup cycle a ``pclk``
edge has sampled before ``presetn`` falls raises its request before the
reset arrives. One that waits for the last acknowledge to fall (up to two
``pclk`` cycles after an answer with no idle cycle) is served from its own
copy of the bus, taken at the edge that sampled its setup cycle, because a
master in reset drops the select and leaves the bus undefined; the third
synchronizer stage gives it the time to raise its request. Values that act in the ``clk`` domain are
not touched by ``presetn``. The core may finish an access after the APB side
has left reset (a register write waits up to eight cycles in the merge), and
the acknowledge it then raises must not answer a later transfer. The core
therefore holds a busy flag from the edge at which it takes up a request to
the edge at which it drops the acknowledge, and the APB side starts a request
only while it sees that flag low (see Clock-domain crossing).

Minimum lengths, each with its clock running:

- ``rst_n``: 16 ``clk`` cycles (102.4 ns at 6.4 ns, 120 ns at 7.5 ns; the
  count below is at 7.5 ns, section Speed grades gives it at 6.4 ns). Two
  cycles of synchronizer bring the
  core into reset. Then the APB side needs two ``pclk`` cycles (up to 40 ns,
  six ``clk`` cycles) to see it and one more to drop its request, which takes
  three ``clk`` cycles to cross back. That is 2 + 6 + 3 + 3 = 14 cycles; 16
  leaves margin, and also flushes the nine-stage sample pipeline so that the
  DAC port reads zero at release.
- ``presetn``: 4 ``pclk`` cycles (80 ns). Three cycles bring the APB side
  into reset and drop the request. The core sees the drop within three ``clk``
  cycles (19.2 or 22.5 ns) and drops its acknowledge, which the APB side then samples
  as low at release.

After ``rst_n`` rises the core leaves reset at the second ``clk`` edge, and
``link_ready`` rises one cycle later. The APB side lifts its error answer up to
three ``pclk`` cycles after that; an access in that window may still end with
``apb_pslverr`` and no effect, and is retried by software.

Clock-domain crossing
---------------------

APB accesses to core targets (the ``clk``-domain registers and the SRAM
windows) cross through a four-phase handshake. The APB side holds address,
write data and direction in registers without reset and raises a request. The
core side synchronizes the request in two flops, performs the access once,
holds read data and raises an acknowledge. The APB side synchronizes the
acknowledge, completes the transfer and drops the request, and the core side
drops the acknowledge. The core also raises a busy flag when it takes up the
request and drops it with the acknowledge, and the APB side synchronizes it in
two more flops. A new request starts only when both the acknowledge and the
busy flag are seen low. In normal operation both fall at the same edge, so the
flag adds no cycle. After ``presetn`` it keeps the APB side waiting while the
core finishes an access that the APB side no longer knows about. The core
takes up such a request within three ``clk`` cycles of its fall, long before
the APB side has left reset and warmed up its synchronizers (at least eight
``pclk`` cycles), so the APB side sees the flag from its first look. The core
stays busy with the access for at most ten ``clk`` cycles (a register write
that waits eight cycles in the merge). The held values are loaded only when a request
starts, so they are stable while the core can read them and are taken without
synchronizers. A transfer that has to wait for the acknowledge and the busy
flag to fall is copied from the bus at the edge that samples its setup
cycle, and its request loads the held values from that copy. The core reset reaches the APB side through a two-flop
synchronizer.

A core access takes about 2 + 2 + 2 ``clk`` cycles and 2 + 1 ``pclk`` cycles,
about 100 ns, so the APB side runs below one access per five ``pclk`` cycles.

Memories
--------

Each ramp player owns one RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 by
118.78 um, all pins on the bottom edge). The wrapper registers ``A_DOUT``
beside the macro, because the read access takes 5.22 ns at the slow corner.
The BIST port group serves the self-test (section Memory self-test and SRAM
test isolation), ``A_BM`` is all ones and ``A_DLY`` is tied to 1. In
one cycle the functional port serves either the player or the APB side; the
player wins and the APB access waits a cycle. During a self-test run the
BIST port group alone serves the macro. APB writes a word in two halves: the lower
half is held in the core and the word is written once, whole, with the upper
half. A player therefore reads either the old or the new word, never a mix.

Size
----

The plan gave about 18,000 standard cells for the tile and about 10,000 for
the top's own logic. At the first RTL freeze the tile came out at 17,479
cells after synthesis, with 256 coarse entries, and the top's own logic at
20,384 cells, of which 3,628 are registers, so the top's planned size was
corrected to about 20,400 cells. At the second freeze (release 1.2), with
``DAC_ENABLE`` in the RTL and the registers that served no function removed,
the tile synthesizes to 17,282 cells with 2,036 registers and the top's own
logic to 19,421 cells with 3,374 registers.
At the third freeze (release 1.4), with the held registers on clock gates
and their hold selects gone, the tile synthesizes to 15,435 cells and the
top's own logic to 15,355, with the same registers. The tile is now 14%
under the plan's 18,000 cells with 256 coarse entries, because about 880
held bits lost a select and an inverter each. The top's own logic is 25%
under the corrected 20,400 cells and still 54% over the plan's first
10,000: the ramp players' 2,160 register bits, their 64-bit comparisons and
adders and the 112-bit request word were not in that first estimate, and
gating takes only the selects away. The block then holds about 77,100
standard cells before scan, clock trees and repair (90,300 in release 1.2).
At the fourth freeze (release 1.5), with the gates' test enables on
``scan_en`` and the sine lanes built without their clip at 256 entries, the
tile synthesizes to 15,359 cells and the top's own logic to 15,378, with the
same registers. At the fifth (release 1.6) the crossing's busy flag with its
synchronizer and the merge's register write age add six registers to the
top, which synthesizes to 15,283 cells with 3,381 registers; the tile is
unchanged. Release 2.0 keeps that RTL (the sixth freeze changes
nothing) and synthesizes it for 6.4 ns: the tile to 15,523 cells and the
top's own logic to 15,430, 1.1% and 1.0% more than for 7.5 ns, with the
same registers.
The tables below count each unit in a build that keeps the module borders.

.. include:: size_bicske_dds.rst

The ramp players make two thirds of the top. Each holds 540 register bits:
two waiting commands of 156 bits (a 64-bit stamp, a 64-bit segment word, a
16-bit duration, an 8-bit address and flags), 203 bits for the running ramp
(send time, next stamp and next segment, 64 bits each) and the read pipeline.
The kit has no flip-flop with an enable, so up to release 1.3 every bit that
held its value took a select gate and an inverter before its flop, about
1,300 cells in a player. From release 1.4 those bits are on clock gates
(section Clock gating) and a player has about 2,740 cells. Five 64-bit
comparisons (the two waiting stamps against an arriving
message, the due time, the send time and the blocking check), two 64-bit
stamp additions and the 112-bit request word make up most of the rest.

The other large units are built of wide words too:

* ``core_regs`` holds four 32-bit link delays, the 64-bit epoch, the time
  snapshot, the read data and the lower half of an SRAM write (288 of its 324
  bits), and the read multiplexer over the registers and the four SRAM
  windows.
* ``chain_merge`` holds the 130-bit chain head and its three-way choice. The
  builds place the segment arbiter's choice among the four 112-bit ramp
  requests in this unit, so the arbiter itself shows only 16 cells.
* ``link_rx`` holds the 128-bit pin register. The chain merge takes a link
  message in the cycle it is offered, so nothing waits behind it.
* ``time_base`` holds the 64-bit time counter and the counter one ahead, each
  with its load from a set-time message.

Up to release 1.1, ``link_rx`` also held a two-entry skid buffer of 258
bits. Because the chain merge takes every link message in the cycle it is
offered, the buffer was never written, and a proof on the release 1.1 RTL
shows it (``make formal``). Release 1.2 removed it, which took 1,078 cells
from the top. No register of the top is now constant, equal to another or
unread, which ``make check-registers`` holds on the build that lets such
registers go. The twenty 64-bit comparisons of the players each take a stamp
of their own player, so none repeats another. The counter one ahead in
``time_base`` is kept on purpose, because it takes the adder out of the
counter's path.

.. include:: size_dds_tile.rst

The two sine lanes and the update control with its two ramp queues make two
thirds of the tile. A sine lane is mostly its four multiplications (the slope
times the residual, and the 17-bit magnitude times the amplitude, each split
in two halves) and its coarse table. The update control holds 944 register
bits: two queues of two entries, each with a 64-bit time, a 32-bit slope and a
16-bit step, the pending event with its 64-bit times and values, and the
tile's 64-bit time counter, with the comparisons of those times. The lane's
register widths follow the table size. A slope fits in 21 bits less the
index width (13 bits at 256 entries), so the slope and the two corrections
are only as wide as the table needs, and the low correction and product bits
that nothing reads are not stored. A proof on the release 1.1 RTL shows that
the 12 bits removed in release 1.2 were constant or copies of bit 19 at 256
entries (``make formal``). The four ``reset_seen`` flags, which hold the
tile's assertions off until a reset has acted, are the only registers that
``make check-registers`` lists as unread.

Clocks and test
---------------

``clk`` (6.4 or 7.5 ns, section Speed grades) and ``pclk`` (20 ns) are
asynchronous. In the shift mode both
run at 40 ns with ``scan_en`` high. ``scan_mode`` bypasses both reset
synchronizers, so the reset ports drive the registers' reset pins directly,
and has no other load. The tile holds no synchronizer, so its ``scan_mode``
pin has no load at all. Clock gates (the kit's integrated gate with test
enable) stop the clocks of registers that hold a value for many cycles: the
realign unit's datapath and the held APB registers up to release 1.3, and
from release 1.4 every held bank of 8 or more bits (section Clock gating).
Their flops stay in the chains.

From release 1.5 every gate's test enable is ``scan_en``, at both levels.
In shift every gate is open, so every gated flop shifts like a free one. In
capture (``scan_en`` low, ``scan_mode`` high) each gate follows its own
enable: a gated bank whose enable is off keeps the bits shifted into it,
and one whose enable is on loads its ``D`` like a free flop. A gate whose
bank has a reset is also open while that reset is asserted, in test as in
function (review row T1). With ``scan_mode`` high the reset ports reach the
reset pins directly, so a reset held low in test clears its registers and
opens their gates. Release 1.4 took ``scan_mode`` as the test enable, which
kept every gate open in capture.

Scan uses mux-D flops in chains per clock domain, stitched after placement,
and a synchronizer's first stage is followed in its chain by its own
second stage, so that it feeds nothing else and no chain ends on it. The
RTL declares the scan ports at both levels with ``scan_out`` tied low, and
the flow connects them.
A tile has four chains. At the top, chain *j* (0 to 3) runs through the top's
``clk`` flops and then through chain *j* of tiles 0 to 3, and chain 4 holds
the ``pclk`` domain. Chains are ordered by position in horizontal bands,
7.56 um high in the tile and 30 um at the top.

=====  ======  =====  =========  ==========  ======
level  chains  clock  top flops  tile flops  length
=====  ======  =====  =========  ==========  ======
tile   4       clk               509         509
top    4       clk    820, 821   4 × 509     2,856, 2,857
top    1       pclk   92                     92
=====  ======  =====  =========  ==========  ======

The figures are those of release 1.4, whose top chains hold 820, 821, 821
and 821 top flops, ``DAC_FORMAT`` included. Release 1.2 had 820 in every top
``clk`` chain, and release 1.3 added its ``DAC_FORMAT`` flop to chain 2
(section DAC format change after masks). Release 1.0 had 512 flops in a tile chain and
884 top flops in a top ``clk`` chain, before the registers that served no
function were removed. Unused spare flops stay out of every chain, with their
clock pins tied, and a spare flop that carries function joins a chain.

Speed grades
------------

From release 2.0 one layout of each level serves two grades. It is built
and closed at the 156.25 MHz grade, whose 6.4 ns core period carries the
timing link's 3.125 Gb/s over its 20-bit word, and signed off at both. At
6.4 ns the DAC port carries 312.5 MS/s per channel. Every figure of this
document that is given in cycles holds at both grades: the event latency of
10 cycles on every channel, one link message every seven cycles at most,
the 128 cycles of lead, the 64 cycles of a realign, the merge's bound of
eight cycles, the reset lengths in cycles, and every port's behaviour cycle
for cycle. Only the times in ns change with the period.

=================================  ==============  ==============  =====================================
figure                             156.25 MHz      133.33 MHz      rule
=================================  ==============  ==============  =====================================
``clk`` period                     6.4 ns          7.5 ns          the grade
``clk`` setup uncertainty          0.192 ns        0.225 ns        3% of the period
hold uncertainty                   0.05 ns         0.05 ns
``pclk`` period                    20 ns           20 ns           unchanged
shift clocks                       40 ns           40 ns           unchanged
``link_*`` in and out              4.16 ns         4.88 ns         65% of the period, up to 10 ps
``dac_*`` out                      3.4 ns          3.4 ns          unchanged
``apb_*`` in and out               8.0 ns          8.0 ns          unchanged
crossings and reset inputs, func   6.4 ns          7.5 ns          one core period
crossings, shift mode              40 ns           40 ns           one shift period
DAC samples per channel            312.5 MS/s      266.67 MS/s     two a cycle
=================================  ==============  ==============  =====================================

The limits of each grade are locked as its own sign-off configuration
(``dds_tile`` and ``bicske_dds`` at 133.33 MHz, ``dds_tile_156`` and
``bicske_dds_156`` at 156.25 MHz); both read the same constraints with the
grade's core period. The faster grade binds every setup path, since its
budgets are the smaller ones, and both grades share hold, which does not
follow the period.

Crossings. In the functional mode each of the six crossings and the two
reset inputs is bounded by one core period of the grade, which keeps a
wire's delay well inside the cycle that a synchronizer gives it. In the
shift mode both clocks run at 40 ns, and ``scan_mode`` takes the core
reset's synchronizer out of the path, so ``rst_n`` reaches the APB side's
synchronizer of the core reset straight from the port. That path is timed
by the shift clocks, and its bound follows them: one shift period. The
crossing proof (``make formal-mutants``) lets the two clocks keep any phase
and drift, and bounds only how many core edges fall within one APB period:
two or three at 7.5 ns (``crossing_hold``), three or four at 6.4 ns
(``crossing_hold_156``), and two to four (``crossing_hold_wide``), that is
``clk`` between two and four times the ``pclk`` frequency, which covers both
grades. It takes each reset at its minimum length in edges of its own clock
and lets a register write wait any number of cycles in the merge. It does
not hold for every ratio: with one edge in some APB period, or five, or the
clocks unrelated, it ends in a counterexample, and three runs that must end
so show where it stops (``ratio_one_edge``, ``ratio_five_edges``,
``ratio_free``). With ``pclk`` slower than a quarter of ``clk`` a 16-cycle
``rst_n`` can end before the APB side has answered the access it aborts, and
the core then takes that access up; with under two core edges in an APB
period the held values can change after fewer than six core cycles of low
request. Neither ratio is one of this block's.

Clock ratio. Against the 20 ns ``pclk``, 6.4 ns gives 25 core cycles to
eight APB cycles, where 7.5 ns gives eight to three. The reset lengths of
section Resets keep their counts. Counted as there, stage by stage, a core
reset takes 2 core cycles, two APB cycles to be seen (40 ns, 7 core cycles),
one more to drop the request (4 core cycles) and 3 core cycles back: 16 at
6.4 ns, the minimum itself, where 7.5 ns gives 14. Counted as one time, 2
core cycles, 60 ns and 3 core cycles are 92 ns, which 15 core cycles cover.
The crossing proof takes ``rst_n`` at exactly 16 core edges with three or
four core edges in each APB period, and holds. A core access still
takes about 2 + 2 + 2 ``clk`` and 2 + 1 ``pclk`` cycles, 98 ns at 6.4 ns.
Tests whose expected cycles come from the 8:3 ratio run at 7.5 ns in both
grades' benches, and their counterparts at 25:8 run at 6.4 ns
(designs/README.rst lists both).

Straps. ``position`` is static: the top ties each bit to a tie cell beside
the tile's pin, and it never changes while the clock runs. The tile times
it with an input budget of 1.0 ns, which covers that tie cell and a short
wire, and keeps the straps' arcs in the views. With the 3.0 ns budget of
the other inputs the straps' way through the 64-bit time arithmetic of the
update control (``timestamp + position + 1``) was the tile's worst path at
6.4 ns.

Tile boundary budgets. The budgets of section Tile boundary budgets stay at
6.4 ns: a chain word between two tiles has 3.0 + 3.0 ns of the 6.208 ns
that the period leaves after uncertainty, and ``dac_data`` and ``status``
leave the tile 2.7 ns for its clock-to-output and port buffer.

Path classes. At 6.4 ns the trial build of release 1.6 left these classes
nearest the period (runs/speed-trial-156.rst). No class needed a change of
logic, so every cycle count stays by construction and the RTL is release
1.6's. The straps had held the trial's repair at the tile: with their
budget set, each of the tile's classes gained 0.4 to 0.6 ns at the clock
stage, before the one row that the outline gained (below). The figures
are worst setup slack at the slow corner of the release 2.0 build in ns,
at placement and after the clock tree (runs/speed-grade-156.rst gives them
after routing and at sign-off):

=========================  ========  ===========  ==================================================
class                      trial     2.0, place   change
                           (clock)   / clock
=========================  ========  ===========  ==================================================
tile straps                −0.043    +0.543 /     the static budget above; no logic changes
                                     +0.359
top reset bypass, shift    −0.375    timed at     the shift-period bound above; no logic changes
                                     40 ns
sine and scaling pipeline  +0.190    +0.550 /     none. The amplitude product split into four
                                     +0.337       nibble products over *E* + 6 and *E* + 7 gained
                                                  0.25 ns at placement, lost it at the clock
                                                  stage, and cost 1.5 points of tile
                                                  utilization; it was not proved equal either
time compares and realign  +0.317    +0.597 /     none. A register for the realign deadline and
                                     +0.377       a split delta add, each proved equal, cost 0.8
                                                  to 2.3 points of utilization for gains inside
                                                  the 0.1 ns that synthesis moves from build to
                                                  build; ``make formal-time-compare`` holds the
                                                  units to release 1.6's
phase accumulator          +0.373    +0.581 /     none. *p'* = *p* + 2\ *f* + *s* stays one add in
                                     +0.425       one cycle; five written structures, each proved
                                                  equal (``make formal-phase-accum`` holds the unit
                                                  to release 1.6's), gained nothing, because
                                                  synthesis rebuilds the adder by its timing and
                                                  the path's wire costs under 20 ps
SRAM read data             +0.432    +0.361 /     none: no logic lies between ``A_DOUT`` and the
                                     +0.416       read register (repair buffers the wire); the
                                                  5.5 ns access at the slow corner leaves about
                                                  0.4 ns
players, merge, fan-out    +0.445,   +0.282 /     none. A repeater on every wire over 800 um took
                           +0.516,   +0.442       the merge to +0.150 ns after routing, from
                           +0.572    (merge)      +0.337, and was dropped
=========================  ========  ===========  ==================================================

Outline. At 6.4 ns placement repair takes the tile to 60.01% in release
1.6's die, just over the rule of 58% within 2 points (section Tile
utilization and outline). The tile therefore grows by the least area that
restores it: one row of 3.78 um at the north edge, to 487.68 by 971.46 um
(473,762 um2, under the locked 508,000 um2), which places it at 59.5%. Its
core stays twice as tall as wide (478.08 by 956.34 um), every pin keeps its
place, and the chain pins stay matched. The top keeps its die and pins: its
row channel between the SRAM rows gives the tiles the row.

Clock gating
------------

Release 1.4 stops the clock of registers that hold a value for many cycles.
Up to release 1.3 most of them took every clock edge and kept their value
through a select gate in front of the flop, because the kit has no
flip-flop with an enable. Only the realign datapath and the held APB
registers had clock gates. The rest of the design, the register map, the
ports and ``ID`` stay as they are.

Which registers hold
~~~~~~~~~~~~~~~~~~~~

The registers were found by a query of the release 1.3 netlists, not by
reading the RTL (``make held-register-table``, scripts/held_registers.py).
For every flop it looks for a net in the fan-in of the D pin at which the
next state equals the flop's own output, and groups the flops into banks by
register and enable. The fraction of cycles in which each enable is on comes
from the workload run of the release 1.3 sign-off (the activity of the
enable net in the gate-level run), and each bank's power from that run's
instance table. The table of banks is generated from the release 1.3 build
into doc/held_registers.rst. It finds 936 held bits in the tile, 786 of them
in banks that the rule gates, and 2,571 at the top, 1,956 of them to gate.
Most enables are on in under 2% of the workload's cycles (the segment
queue's head at 2.6%, ``lower_hold`` and ``sram_address`` at 2.1%). The
query cannot name a single enable where a register loads from two sources
under two conditions (a player's ``run_next_segment``, a queue head) or for
counters, so the RTL applies the rule to those banks by their load
conditions. The banks gated in release 1.4:

==================  ==========================================  =====  =====
unit                banks                                       bits   gates
==================  ==========================================  =====  =====
``update_ctrl``     pending time, fire time, frequency, slope,  303    7
                    amplitude; epoch; delay
``ramp_queue`` x2   head and tail entries (time, slope, step)   448    8
``phase_accum``     slope                                       32     1
``amplitude_ramp``  step                                        16     1
``realign``         offset, delta, multiplier, product          237    4
``ramp_player`` x4  waiting stamps, addresses, durations and    2,072  52
                    segments; send time, next stamp, next
                    address and segment; read address
``core_regs``       epoch, link delays, time snapshot, lower    300    10
                    half, SRAM address, read data
``time_base``       unknown opcode count                        16     1
``apb_regs``        read data, held request (before 1.4)        79     2
==================  ==========================================  =====  =====

The tile has 21 gates on 1,036 of its 2,036 flops and the top 65 gates on
2,467 of its 3,381. Banks left on the free clock are those loaded in every
cycle (the chain register, the pin register, the time counters, the sine
lanes, the DAC register, the SRAM read data, the accumulators), the banks of
fewer than 8 bits (valid flags, states, counters of the read pipeline,
``DAC_ENABLE`` and ``DAC_FORMAT``) and none for its enable's share of
cycles.

Gating rule
~~~~~~~~~~~

- Every bank of 8 or more bits whose enable is off in most cycles of the
  workload is gated. A bank is the flops that share one load condition.
- The enable is the bank's existing load condition, taken from the RTL as it
  stands. The gated flop loads whenever its clock runs, so its hold select
  goes away and only the choice between several load sources stays.
- Banks that are loaded every cycle, banks of fewer than 8 bits and banks
  whose enable is on in most cycles stay on the free clock. The table above
  gives each one with its reason.
- Each gate is the ``clock_gate`` wrapper around the kit's sg13g2_slgcp_1,
  one per enable, with at most 64 flops on one gate. A wider bank takes
  several gates on the same enable, so that each gate's subtree stays
  local and one gate's fanout does not span a player.
- A gate whose bank has a reset is also open while that reset is asserted.
  In silicon the reset needs no clock. In simulation a register's reset is
  modelled at a falling reset or a clock edge, and a run that starts in
  reset has no falling edge, so a bank on a closed gate would keep its
  start value (review row T1).
- The gate's test enable is ``scan_en`` (``scan_mode`` up to release 1.4).
  Every gate is open in shift, so every gated flop shifts like any other
  and the chains are unchanged in length. In capture the gate follows its
  enable, so a scan pattern can see an enable stuck at 1 or at 0, which the
  open gates of release 1.4 hid (review row G8).

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

A gate is placed with its flops, which the placer does by connectivity, and
the clock tree builder builds a subtree below each gate with the same
cluster size (8) and diameter (60 um) as the rest of the tree. The tree is
balanced through the gates, so the specification's insertion, skew, tile
pin matching and slew targets (section Clock trees) hold for gated and free
flops alike. The tree builder balances gated against free branches
coarsely, so the skew figures are checked on the built tree by ``make
check-clocks`` and sign-off.

Enable timing
~~~~~~~~~~~~~

The gate's latch takes the enable while the clock is low and must see it
settled before the rising edge at the gate's own clock pin. That pin sits
at the root of its subtree, so it sees the edge earlier than the flops by
the subtree's insertion delay. Release 1.3's realign gate had its clock pin
0.741 ns ahead of its last register, and from the kit's timing a subtree
of 64 flops takes at least 0.56 ns at the slow corner (the gate 0.26 to
0.44 ns, a root buffer and one leaf level). The enable path therefore has
the period less the uncertainty (0.225 ns), the gate's setup and that
subtree insertion. Before gating, the same load condition drove the select
of a gate in front of every flop and had the period less the uncertainty,
the select's delay and the flop's setup. The enable paths are therefore
expected to lose 0.2 to 0.45 ns against release 1.3 at the slow corner
(review row G5), and the clock stage reports every gate's enable slack
(``reports/cts.gates.rpt``). The worst load conditions
are the ramp players' fire and takeover decisions, which compare 64-bit
stamps, and the tile's queue and pending-event writes. Release 1.3 had
+0.405 ns at the top and +0.568 ns in the tile at sign-off, and the release
1.4 goal is +0.300 ns at both levels.

Outlines
~~~~~~~~

Both outlines are derived again from the gated logic. The tile stays at
58% utilization at placement, about twice as tall as wide, with the chain
pins matched bit for bit on the west and east edges. Its other pins are
placed by query from the data flow on the south edge, as in release 1.1.
The gated tile loses one select gate per held bit in its update control,
queues and realign datapath, about 880 bits of 10 to 16 um2, which is
about 10,000 to 14,000 um2 of its 289,000 um2 placed cell area (release
1.2). The die is the core at 58% plus the margins (4.8 um east and west,
7.56 um north and south), about 17,000 um2 at this size, so 275,000 um2 of
placed cells give a die of about 491,000 um2 and the 482,000 um2 goal
needs about 270,000 um2 (review row G1). The outline is decided on the
first placement of the gated RTL.

The top keeps the tiles in a row along the north edge with channels of at
most 30 um. Its width follows from the tile row with its west and east
strips. The south band's height is derived from the SRAM arrangement (two
rows of two SRAMs facing a channel) and from the cell area of the logic that
sits in that channel at the placement density, which falls with the
players' select gates (about 2,000 held bits, 25,000 to 27,000 um2). A
tile narrower by 10 um takes about 65,000 um2 from release 1.3's 3,998,560
um2, so the goal of 3,800,000 um2 needs the strips, gaps and the row
channel derived from what each holds rather than carried over (review row
G2).
The pins of both levels are placed by query again, so the LEF and pins
change in this release. After the release build, the frozen pin tables for
later changes are written from the new layout by scripts/freeze_pins.py.

Floorplan
---------

Release 1.4 derives both outlines again from the gated logic and places
the pins by query, so its LEF and pins differ from those of releases 1.0 to
1.3, which kept the outline and pins of release 1.1. Each release is rebuilt
from its commit (the integration notes list them). Tile figures in this
section come from the release 1.4 build; the top's table still gives release
1.2's sizes where the text says so.

Tile
~~~~

The tile is logic only, about twice as tall as wide, and its outline is
derived from the placed utilization below. The chain enters on the west
edge and leaves on the east edge at the same heights, in a corridor near the
south end, with the chain register in a 110 um strip along the west edge.
Update control and the accumulator sit beside it, the two sine lanes above
them, and the output registers by the south edge, which holds every other
pin. Signals route on Metal1 to Metal5.

=============================  ===================================================
pins                           place
=============================  ===================================================
``chain_in``, ``chain_out``    west and east edge, bit *i* at y = 30.24 + 0.84 *i*
                               um (30.24 to 138.60 um), even bits on Metal3, odd
                               bits on Metal5 except bits 45 to 51 and 105 to
                               111, which lie under a Metal5 supply line and
                               take Metal3
``clk``, ``rst_n``,            south edge, Metal2, x = 10.56 to 411.36 um,
                               ``clk`` at the middle (243.36 um)
``dac_data``, ``status``,
``position``, scan ports
``VDD``, ``VSS``               TopMetal1 straps, six of each
=============================  ===================================================

Top
~~~

The top places the four tiles in a row along the north edge of the core.
The four SRAMs form a block of two by two, centred in the south band, with
the upper row's pins on its bottom edge and the lower row mirrored, so that
both rows face the channel between them. The ramp players, the SRAM wrappers
and the arbiter sit in that channel. The west strip holds ``link_rx``,
``time_base``, the merge and the chain head, which is held in a region
beside tile 0's ``chain_in`` pins (30 um above and below them).

The core is as wide as the tile row with its strips and as tall as the
south band and the tile row. Both are rounded up, the width to whole
inverter widths (0.48 um) and the height to whole rows (3.78 um). From
release 1.4 the floorplan stage derives each strip and gap from what it
holds and logs the derivation (run record Top layout of release 1.4,
runs/top-layout-1.4.rst):

=======================  ===========  ======================================================
size                     um           why
=======================  ===========  ======================================================
tile                     487.68 ×     the tile's outline
                         967.68
tile channel             20.16        between neighbouring tiles, for the chain's wires
                                      from ``chain_out`` to the next ``chain_in``
tile and SRAM halo       5.04         around every tile and SRAM
west strip               109.44       the chain head (8,526 um2 as scan twins) at the
                                      placement density and growth over its region's
                                      168.36 um, with the tile halo
east strip               6.24         the tile halo, rounded to the inverter width; it
                                      holds no cells
tile band gap            68.04        both halos and one free track of Metal3 or Metal5
                                      for each of the 175 tile pins over the SRAM block
                                      (3.21 tracks/um), rounded up to whole rows
SRAM                     784.48 ×     RM_IHPSG13_1P_256x64_c2_bm_bist
                         118.78
SRAM row channel         253.26       the top's own cells (324,578 um2 after the scan
                                      swap, 22% growth to placement) at the placement
                                      density 0.6, less what the side strips take
SRAM column channel      80.64        clock trunk, reset, test and player wiring
bottom gap               5.04         the SRAM halo; a soft blockage keeps cells out
                                      from under the lower row
margin, east and west    40.32        room for the supply ring
margin, north and south  41.58        room for the supply ring
core                     2,126.88 ×
                         1,534.68
die                      2,207.52 ×   3,571,414 um2 (release 1.3: 2,420.64 × 1,651.86 um,
                         1,617.84     3,998,560 um2)
=======================  ===========  ======================================================

Up to release 1.3 the west strip was 199.68 um, the east strip 60 um, the
band gap 64.26 um, the row channel 238.14 um and the bottom gap 22.68 um.
The row channel had been widened from 83.16 um when the placer spread the
players' logic over the south band (run record First pass to GDS,
runs/route-first.rst, section Top congestion). Soft placement blockages
keep logic out of these places, so that only wiring uses them:

- the column channel beside the SRAMs, and the bands below and above the
  SRAM block;
- the strip west of the tile row above tile 0's chain head, and the strip
  east of tile 3. Logic there reached the south band only through the foot
  of the strip, past tile 0's chain pins, where it crowded the vertical
  layers (run record Closure, runs/closure.rst, section Routing crowd).

The link pins stay below the chain head, and their 130 pin registers are
held in a 30 um strip beside them, because in the first release 1.4 layout
they had drifted up to 1.8 mm east (run record Top outline of release 1.4,
runs/top-outline-1.4.rst).

Pins
~~~~

=========================  =====  ===============  ============================================
pins                       edge   layers           place
=========================  =====  ===============  ============================================
``link_*``                 west   Metal3, Metal5   below the top of the chain head
``apb_*``, ``pclk``,       east   Metal3, Metal5   below the tile row
``presetn``
``clk``, ``rst_n``         south  Metal2           at the foot of the SRAM column channel
scan ports                 south  Metal2, Metal4   beside ``clk`` and ``rst_n``, within the
                                                   column channel
``dac_data``               south  Metal2, Metal4   bits 0 to 63 west of the SRAM block, bits
                                                   64 to 127 east of it
``VDD``, ``VSS``           east   TopMetal2        the horizontal straps and ring sides,
                                                   which reach the west edge too
=========================  =====  ===============  ============================================

The link and APB pins stay below the top of the chain head and below the
tile row, so that their wires do not run along the narrow strips beside the
tiles. The north edge has no pins, and pins keep 45 um from the corners. The
exact pin places of the block are listed in the integration notes, section
Outline and pins.

Tile utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 58% is the tile's utilization at placement: standard-cell area over the
area of the core rows, with fill and taps left out, after the scan swap, the
port buffers, the reset tree and the repair of placement. The floorplan check
holds the placed tile to 58% within 2 points, and reports the final
database's utilization beside it without a limit of its own, because the
outline is fixed by then and what grows later is judged by routing and
sign-off.

Release 1.4 derives the outline from the gated logic in the floorplan
stage. The synthesized cell area with every flop counted as its scan twin
is 253,909 um2. We add 4% for the buffers that placement repair adds and
divide by 0.58, which gives a core of 455,300 um2. At a height of twice the
width, rounded up to whole inverter widths (0.96 um) and whole rows
(3.78 um), the core is 478.08 by 952.56 um. Margins of 4.8 um east and west
and 7.56 um north and south make the die 487.68 by 967.68 um (471,918 um2),
under the release's goal of 482,000 um2 and the locked limit of 508,000
um2. Placement adds 6.7% rather than 4% (4.9% repair, 1.8% spare cells), so
the placed tile is at 59.5%, inside the floorplan check's 58% within 2
points. An outline sized for exactly 58% would be about 485,000 um2, so the
goal holds only with that tolerance. Releases 1.0 to 1.3 kept release 1.1's
die of 504.96 by 1,005.48 um, derived the same way from 272,643 um2.

With ``pin_source`` set to ``frozen`` in the level's settings, the die and
every signal pin are read from ``flow/LEVEL/frozen_pins.tcl`` instead, which
``scripts/freeze_pins.py`` writes from a released layout, so that a later
change keeps the LEF.

After placement the tile grows by its clock tree, by hold buffers and by the
repair that follows the clock tree and routing. The clock tree is the
largest share. Repair after global routing prices wires from the placement,
because the global routes price the tile's short nets at about twice their
extracted capacitance (run record Tile estimate, runs/tile-estimate.rst).
In release 2.0, built for 6.4 ns in a die one row taller, the tile is at
59.5% placed and 61.6% in the final database. In release 1.4 the tile is at 59.5% placed and 61.9% in the final database,
with its spare cells and 21 clock gates, whose subtrees hold 444 of the
tile's 714 clock buffers. Release 1.2 had 58.9% and 60.2%, release 1.0
58.6% and 60.9% without spare cells.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a change of function
after masks can be made on the metal layers alone. We sized one cluster from
the cells that a metal-only version of the ``DAC_ENABLE`` change would have
needed (run record DAC enable ECO, section A metal-only version). That list
is mostly two-input AND gates, AOI gates, NOR gates with one inverted input,
inverters and buffers, with four flops, and a cluster keeps roughly its mix:

=================  =====  ==========
cell               count  area (um2)
=================  =====  ==========
sg13g2_sdfrbpq_1   2      127.01
sg13g2_and2_1      6      54.43
sg13g2_a22oi_1     2      21.77
sg13g2_nor2b_1     2      18.14
sg13g2_inv_2       2      14.52
sg13g2_buf_2       2      18.14
sg13g2_nand2_1     1      7.26
sg13g2_nor2_1      1      7.26
sg13g2_a21oi_1     1      9.07
sg13g2_a221oi_1    1      14.52
sg13g2_o21ai_1     1      9.07
sg13g2_mux2_1      1      18.14
sg13g2_tielo       8      58.06
cluster            30     377.40
=================  =====  ==========

Gates have a drive strength of 1, except the inverters and buffers, which
have 2 because a change often needs them to reach a load further away.

Release 1.3's change used up the ``mux2`` of the clusters along the DAC
registers and the ``mux2``, ``nand2`` and ``nor2b`` of one register file
cluster (review row P4). From release 1.4 the clusters of the register file
and along the DAC registers hold 4 ``mux2``, 3 ``nand2`` and 4 ``nor2b`` in
place of 1, 1 and 2, 29 cells with the flops. The APB clusters and the tile
keep the mix above.

The spare flop is the scan flop that the scan swap puts everywhere else. The
``DAC_ENABLE`` change joined each of its four new registers to a ``clk``
chain, and with a scan flop a metal-only change can do the same by wiring
``SCD`` and ``SCE``. A plain sg13g2_dfrbpq_1 would save 14.5 um2 a flop, but
a register made from it would stay outside the chains for good.

Clusters are placed as follows:

- Tile: 12 clusters on a grid of 3 columns by 4 rows over the core, each at
  the centre of its grid cell (165.1 by 247.6 um). No point of the core is
  more than 149 um from a cluster centre.
- Top: 14 clusters where the ``DAC_ENABLE`` change needed its cells, that is
  4 in the register file (``u_core_regs``), 2 on the APB side
  (``u_apb_regs``) and 8 along the DAC registers (``u_dac_out``). The flops
  of each unit are cut into groups of equal count along the longer side of
  their spread, and a cluster goes to the centre of each group.

The clusters are made in the placement stage, after the scan chains are
stitched and after the timing-driven global placement, so that the top can
find its units by their placed flops and no spare flop joins a chain. They
are then legalized with every other cell. After legalizing most clusters
lie within 35 by 30 um, and none spreads over more than 52 by 49 um.

Every input is tied low through the cluster's own tie cells, never to a
rail directly. A tie cell drives at most 8 pins, the cells'
fanout limit, and the pins of one cell share a tie. No output is connected.
An unused spare flop has ``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B``
low, so it is held in reset with ``Q`` low, is no sink of any clock tree and
never switches.

Names start with ``spare_``, so ``get_cells spare_*`` finds every one. A
cluster is named ``spare_COLUMN_ROW`` in the tile (``spare_0_0`` at the
south-west corner) and ``spare_regs_N``, ``spare_apb_N`` or ``spare_dac_N``
at the top, numbered west to east (south to north on the APB side). Its
cells are ``CLUSTER_KIND_N`` (``spare_dac_3_and2_5``), its ties
``CLUSTER_tie_N`` and their nets ``CLUSTER_low_N``.

Gates, ties and tie nets are set dont_touch, so that repair neither sizes,
buffers nor removes them and tie repair keeps each tie net whole. The flops
are left free, because the tree builder stops on a dont_touch flop. Repair
leaves them as they are, since nothing reads them and every pin lies on a
held net. The placement stage checks that every cluster is whole, with each
cell of its own kind, placed, held, tied and with open outputs. The same
check found all of them unchanged in the clock, route, ECO and final
databases of the run at commit 621d583.

Area and utilization (run at commit 621d583, against the same flow without
spares):

=======================  ============  ============
figure                   tile          top
=======================  ============  ============
clusters                 12            14
spare flops              24            28
spare gates              240           280
tie cells                96            112
spare area               4,529 um2     5,284 um2
utilization at place     58.6 → 59.6%  34.3 → 34.7%
utilization at route     60.9 → 62.3%  35.0 → 35.4%
=======================  ============  ============

The tile's spares take 0.92 points of its core, and its placed utilization
stays inside 58% within 2 points.

The set is sized for a change of about the same cell count, not for the
same change again. The 8 DAC clusters hold 48 AND gates, where a gate on
every one of the 128 DAC outputs would need more than the clusters along
the DAC registers hold.

DAC format change after masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section records how release 1.3 was made. Release 1.4 synthesizes
``DAC_FORMAT`` as ordinary logic, placed with the register file and the DAC
register, so its long format net is gone (review row P5), and the plan
and scripts named here stay at commit 76d0b72.

Release 1.3 adds ``DAC_FORMAT`` and the ``ID`` value 0xDD540002 (see the
interface, section Register map) to the routed release 1.2 top on its spare
cells, with every base layer as it was. The tile does not change. The plan is
eco/dac_format.plan. It names each new gate by its function, the kind of
spare it needs and the clusters it may take it from, and
scripts/eco_plan.py takes the nearest free spare of that kind to the cells
the gate meets. No location is given by hand.

The change touches four places:

- APB decode. The ``DAC_ENABLE`` term of the core-target decode
  (``_17822_``, a nand4) reads ``paddr[2]`` through its input ``C``. That
  input moves to the net without ``paddr[2]`` (``_01614_``), so 0x0144 is
  forwarded to the core like 0x0140, and 0x0148 stays unmapped. No spare is
  needed.
- ``ID``. The load of ``apb_prdata`` with the ``ID`` value is IDLE, select
  and address 0 (``id_read``, a nor2b of existing nets). Bit 0 loses that
  term (a nor2b ahead of input ``B1`` of its a21o), and bit 1 gains it (a
  nor2 and an inverter ahead of its flop). Two cells of ``spare_apb_*``
  would do for each bit, and four are used.
- Register file. Address 0x0144 is decoded from ``held_address`` with a nor2,
  a nor2b and three and2, from the nets that decode 0x0140. The write
  strobe is the nor2b of the existing write-without-SRAM net and that
  decode. A mux2 in front of a spare flop holds ``OFFSET_BINARY``. The read
  term, ``offset_binary`` at 0x0144 outside the SRAM capture state, joins
  the read multiplexer of bit 0 through a nand2 and an and2 at input ``A2``
  of its o21ai. The capture state is excluded because a ``presetn`` in the
  middle of an SRAM read can leave 0x0144 in the held address while the
  core finishes that read.
- DAC register. Bit 15 of each of the eight samples is inverted on its way
  into the DAC register by a mux2 between the enabled bit and its inverse,
  selected by ``OFFSET_BINARY``. The format reaches the eight muxes through
  three buffers: one in the eastern DAC clusters (channels 2 and 3), one in
  ``spare_dac_2`` or ``_3`` (channel 1) and one in ``spare_dac_0`` or ``_1``
  (channel 0).

The spare flop joins the ``clk`` tree at the nearest leaf net with fewer than
8 loads (from release 1.4 on, a leaf of the free tree only, never one below
a clock gate, whose flops are clocked only when their bank loads), the core
reset tree at the nearest ``core_reset_*`` leaf with fewer
than 8 loads and the ``scan_en`` tree at the nearest leaf that drives only
``SCE`` pins. It goes into the ``clk`` chain at the link between two top
flops that it lengthens least, so that chain grows by one flop. Every
input of a used spare is driven, and the spares left unused keep their ties.
The tie that held only the flop's five inputs takes over one tied pin of
another tie of its cluster, so that it keeps a load.

Spare use by cluster, the cells that carry the change and what each cluster
has left are generated from the databases (make eco-spare-table):

.. include:: eco_spares.rst

The eight DAC clusters held one mux2 each, so the eight samples took every
one. A later change that needs a mux2 along the DAC registers has none left
there. The other kinds in those clusters are mostly unused.

Clock trees
~~~~~~~~~~~

Each level builds its own trees of sg13g2_buf_2 to _8 under an
sg13g2_buf_16 root, with clusters of at most eight loads and 60 um across,
because the cells' fanout limit binds the tree too. The tile's clock pin
drives the tile's tree. At the top, ``clk`` drives one tree to the top's
registers and the four tile clock pins, and the top's registers are
balanced to the tile pin arrival plus the tile's internal insertion, read
from the tile's timing view. We planned about 1.8 ns inside the tile, which
left up to 2.8 ns for the top's trunk to the tile pins.

From release 1.5 the four tile clock pins hang on a branch of their own,
planned before the tree: an sg13g2_buf_16 below the middle of the tile row
and an sg13g2_buf_8 between each pair of tiles, so that every pin sees the
same cells and wire. Buffers ahead of the branch bring the tile flops to the
top registers' mean arrival at the slow corner. Left to the tree builder,
the pins had hung on branches one buffer level apart in release 1.4 (run
record Layout of release 1.5, runs/layout-1.5.rst).

Targets and results at the slow corner (``make check-clocks``), in the
release 1.5 record run with the tile pins' own branch, the release 1.4 run
with the clock gates and the release 1.2 run without:

=================================================  ========  ========  ========  ========
figure                                             target    1.5       1.4       1.2
=================================================  ========  ========  ========  ========
tile insertion from its clock pin                  ≤ 2.7 ns  1.190 ns  1.125 ns  1.116 ns
tile skew                                          ≤ 0.6 ns  0.225 ns  0.173 ns  0.189 ns
top insertion from the ``clk`` port                ≤ 4.6 ns  2.077 ns  1.977 ns  1.748 ns
spread of the four tile clock pins                 ≤ 0.3 ns  0.007 ns  0.231 ns  0.050 ns
top registers against the tile flops               ≤ 0.4 ns  0.146 ns  0.276 ns  0.186 ns
skew across the block, tile flops included         ≤ 0.8 ns  0.259 ns  0.481 ns  0.304 ns
=================================================  ========  ========  ========  ========

From release 1.5 the check also holds the spread of the four tile clock pins
to a goal of 0.10 ns at every corner (0.007, 0.004 and 0.002 ns at the slow,
typical and fast corners in the record run). In release 1.4 the gated flops saw their clock
0.37 to 0.91 ns after their gate. The slowest clock edge at a register pin
is 60 ps in the tile and 62 ps at the top at the typical corner.

The ``DAC_ENABLE`` flops are clocked from the tree like every other register.
The slowest clock edge at a register pin is 59 ps at the typical corner
(limit 150 ps). In release 1.1 one of them hung on an existing leaf 116 um
away and saw 102.6 ps.

The tile's tree takes 1.12 ns of its planned 1.8 ns, and the top's trunk
reaches the tile pins in 0.55 to 0.60 ns of the 2.8 ns it was given.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Each level has one supply pair, ``VDD`` and ``VSS``. Static IR drop is
shared out as 2.0% of the supply inside the tile and 1.0% in the top,
counted from the block's supply pins. Each level is judged against its own
share from its own sign-off report.

================  ==========  ==========  ==========  ===================================
level and layer   direction   width (um)  pitch (um)  use
================  ==========  ==========  ==========  ===================================
tile Metal1       rows        0.44                    cell rails
tile Metal4       vertical    1.6         50.4        mesh, first line at 10.08 um
tile Metal5       horizontal  1.6         50.4        mesh, first line at 10.08 um
tile TopMetal1    vertical    4           78.72       the tile's supply pins
top Metal1        rows        0.44                    cell rails, out to the ring
top Metal5        horizontal  2           20          over each SRAM, across its Metal4
                                                      supply pins up to TopMetal1
top TopMetal1     vertical    4           78.72       straps, one pair centred in the
                                                      SRAM column channel
top TopMetal2     horizontal  4           75.6        straps, out to the east and west
                                                      edges, the block's supply pins
top ring          both        10                      TopMetal1 vertical sides and
                                                      TopMetal2 horizontal sides, 5 um
                                                      apart and 5 um outside the core
================  ==========  ==========  ==========  ===================================

Both nets of a strap pair are 4 um apart. The first TopMetal2 strap keeps
5 um from the ring, the spacing of TopMetal2 lines over 5 um wide (rule
TM2.bR). The top's TopMetal2 straps cross each tile's TopMetal1 straps and
join them by vias. The tiles' channels get no strap, so their rows are cut.

=====  ======  ========  =======================================
level  share   result    run
=====  ======  ========  =======================================
tile   2.0%    0.061%    release 1.4 run
top    1.0%    0.096%    release 1.4 run
=====  ======  ========  =======================================

Reset trees
~~~~~~~~~~~

Both reset trees are planned at placement, right after global placement
and the port buffers, and later repair leaves their buffers and nets alone.
A tree is grown by recursive geometric clustering: the loads are halved
along their wider spread until each group fits under one buffer, every
buffer is placed at the centroid of the loads it drives, and every load sees
the same number of buffers. The cells' fanout limit of 8 binds each buffer,
as it binds the clock tree.

- In the tile the tree starts at the ``rst_n`` pin, whose own buffer
  (sg13g2_buf_16) is the root, at the centroid of the 409 reset flops. Two
  levels follow (sg13g2_buf_4, then sg13g2_buf_2), so every flop is three
  buffers from the pin.
- At the top the core reset synchronizer's two stages and its scan mux are
  placed at the centroid of the loads of the core reset. The mux drives two
  roots. The top's tree reaches the reset pins of its 3,506 registers
  through a root sg13g2_buf_16 and three levels (sg13g2_buf_8, _4, _2).
  The tiles' branch is an H of fanout 2: an sg13g2_buf_16 at the centre of
  the tile row and an sg13g2_buf_8 between each pair of tiles, two buffers
  to every tile pin. Data loads of the core reset, such as the APB side's
  synchronizer, hang on one sg13g2_buf_8 beside the mux, whose wire repair
  may buffer. The wire from the ``rst_n`` port's buffer to the synchronizer
  is held as well.

Recovery and removal are checked at the slow and the fast corner in both
modes, and both must keep a slack of at least zero. Removal needs no hold
buffer, because the reset leaves a register (top) or a port timed from the
mean clock arrival (tile) and then passes the tree's buffers, whose delay
exceeds the clock skew at the loads.

Tile boundary budgets
~~~~~~~~~~~~~~~~~~~~~

Every tile input and output is registered inside the tile, and the top's
drivers and receivers of tile pins are registers too. A boundary path is
therefore a register, some wire and buffers on one side, and a register on
the other. We split the 7.5 ns period (less 3% uncertainty, 7.275 ns; at
6.4 ns, 6.208 ns) so
that either side has over half the cycle:

=============  ==========  =====================================================
port           budget      reason
=============  ==========  =====================================================
``chain_in``   3.0 ns in   the previous tile's (or the chain head's) clock to
                           output and the 20.16 um channel
``chain_out``  3.0 ns out  the next tile's wire to its chain register
``dac_data``   3.5 ns out  the route to the DAC registers, up to 1.2 mm at the
                           top
``status``     3.5 ns out  the route to the register file in the east region
=============  ==========  =====================================================

``rst_n`` and the scan ports are timed as ordinary inputs with a 3.0 ns
budget, and ``position`` with 1.0 ns (section Speed grades), and
``scan_out`` with a 3.0 ns output budget, in both modes, so that the tile's
views keep their arcs.

DAC output enable
-----------------

``DAC_ENABLE`` (0x0140, see the interface) zeroes a channel's samples at the
DAC register while its tile keeps running.

- ``core_regs`` holds ``dac_enable`` (4 bits, reset 0xF). A core write to
  0x0140 loads it from write data bits 3:0 at the edge where the other core
  registers are written, and a read of 0x0140 returns it in bits 3:0 through
  the read-data register.
- ``apb_regs`` counts 0x0140 as a core register, so the access crosses
  instead of ending with ``apb_pslverr``.
- ``dac_out`` takes ``dac_enable`` and loads zero into a channel's 32 bits
  while its bit is clear. The tiles are untouched.

Release 1.1 added the register as a functional ECO on the routed release
1.0 top, with the change as a patch and a stage that copied the changed
cones into the frozen database (runs/eco-dac-enable.rst). Release 1.2 has it
in the RTL and builds both levels again, so its four flops are placed, clocked
and stitched like every other register. The ECO stage and its configuration
are kept at commit 1002366 (tag ``release-1.1``).

DAC format
----------

``DAC_FORMAT`` (0x0144, see the interface) selects two's complement (0, the
reset value) or offset binary (1) at the DAC register.

- ``core_regs`` holds ``offset_binary`` (1 bit, reset 0), written from write
  data bit 0 at 0x0144 at the same edge as the other core registers, and
  read back in bit 0.
- ``apb_regs`` counts 0x0144 as a core register, and ``ID`` reads
  0xDD540002.
- ``dac_out`` inverts bit 15 of each of the eight samples after the channel
  enable, so a disabled channel takes 0x8000 in offset binary.

Release 1.3 makes the change in metal only on the release 1.2 top (section
DAC format change after masks).

Derivative with 512-segment ramp tables
---------------------------------------

``bicske_dds_512`` is a derivative of the top for longer ramps: each ramp
player reads its own RM_IHPSG13_1P_512x64_c2_bm_bist and plays up to 512
segments. It uses the tile macro of the released top and its views
unchanged, the same ports, clocks, modes and resets, and every latency and
rate of this document in cycles, at both grades on one layout. The
256-segment ``bicske_dds`` stays as it is and is built from the same tree.

=============================  =================================  ==============================
item                           ``bicske_dds``                     ``bicske_dds_512``
=============================  =================================  ==============================
SRAM macro                     RM_IHPSG13_1P_256x64_c2_bm_bist    RM_IHPSG13_1P_512x64_c2_bm_bist
macro size                     784.48 × 118.78 um                 784.48 × 191.34 um
segments a player              256, start address 7:0             512, start address 8:0
SRAM read                      one cycle                          two cycles (below)
SRAM windows                   0x8000 + 0x800 *m*                 0x8000 + 0x1000 *m*
``ID`` (release 2.2)           0xDD540003                         0xDD540103
``RAMP_WORDS`` (0x0008)        unmapped                           512
sign-off levels                ``bicske_dds``,                    ``bicske_dds_512``,
                               ``bicske_dds_156``                 ``bicske_dds_512_156``
die goal                       release 2.0's outline              at most 3,900,000 um2
=============================  =================================  ==============================

One source
~~~~~~~~~~

Both tops are one body of RTL. The body takes the ramp address width
(``RAMP_ADDRESS_BITS``, 8 or 9), the SRAM read length in cycles
(``SRAM_READ_CYCLES``, 1 or 2) and the ``ID`` value as parameters, and
each top module is that body with its own values, so both have the same
instance names (``u_apb_regs``, ``u_core_regs``, ``u_player0`` to ``3``,
``u_sram0`` to ``3`` and so on) and the constraints, sign-off
configurations and layout scripts find the same objects in both. With
``bicske_dds``'s values every added piece of logic is absent. In release 2.1
the synthesized ``bicske_dds`` netlist was proved equal to release 2.0's
(``make equivalence-release-2.0``); release 2.2 changes both tops alike
(section Memory self-test and SRAM test isolation), so that proof applies
to release 2.1's RTL only and is no longer run.

The SRAM wrapper is the one unit that each top names for itself:
``sram_wrapper`` holds the 256x64 macro and ``sram_wrapper_512`` the 512x64
macro with the two-cycle read. A generate block that chose the macro would
move the base's SRAM instances one level down, so the macro is
``u_sram0.u_memory`` to ``u_sram3.u_memory`` in both tops.

The macro and its read
~~~~~~~~~~~~~~~~~~~~~~

The 512x64 macro's read access, from ``A_CLK`` to ``A_DOUT``, against the
256x64 macro's, from the kit's timing views without derating (range over
the tables' input slews and loads):

========  ==================  ==================
corner    256x64              512x64
========  ==================  ==================
slow      5.04 to 5.46 ns     6.31 to 6.73 ns
typical   3.01 to 3.27 ns     3.77 to 4.03 ns
fast      1.85 to 2.01 ns     2.32 to 2.48 ns
========  ==================  ==================

At the slow corner the read alone takes 6.42 to 6.56 ns at the loads that
the wrapper gives it, longer than the 6.4 ns period before the register's
setup and the 5% derate, so no register can take the data one cycle after
the read, at either grade. The read is two cycles:

- In cycle *A* the macro is enabled for a read; it takes the address at the
  edge that ends *A*.
- In cycle *A* + 1 no access of any kind reaches that macro: neither a
  player read, nor an APB read, nor an APB write. Its output settles during
  *A* + 1 and *A* + 2.
- The read data register beside the macro loads at the edge that ends
  *A* + 2, the second edge after the read, and at no other edge. Its clock
  runs through a clock gate enabled by a flop that marks *A* + 2 (set by the
  read, passed on once), so it holds its value between reads. The data are
  in the register in cycle *A* + 3.
- A new access may be in cycle *A* + 2: the macro takes it at the same edge
  at which the register loads the earlier read, so the register's hold
  check is at the usual edge.

In the constraints of both grades the paths from the macros' ``A_DOUT`` to
the read data registers are two-cycle paths (``set_multicycle_path 2
-setup``, ``set_multicycle_path 1 -hold``), written only for
``bicske_dds_512``'s macro. The base top's read stays a one-cycle path.

A proof (``make formal-two-cycle-read``) holds both conditions for every
access source: on one player, its SRAM wrapper and the core side of the
register file, with free link words, time, APB requests (read or write,
either half, any window) and core resets in any cycle, it shows that a read
in cycle *A* is followed by no access in *A* + 1, that the read data
register loads only at the end of *A* + 2 after a read in *A*, and that the
player and the register file take exactly the word that the read returned.
The macro is replaced in the proof by a model whose output is unknown from
the read's edge until the end of the next cycle. The proof has faults that
it must catch: a register loaded at the first edge, a player read issued
into the gap after an APB read, and an APB read taken one cycle early.

Access order
~~~~~~~~~~~~

In a cycle the macro serves the player's read (a read that the player
registered in the cycle before) or the APB side. The APB side is served
only in a cycle that is neither a player read nor the gap after a read.
The player issues a read only when it sees that the macro is free in the
next cycle, that is, not in a cycle in which the APB side is served a read.
So:

- a player read delays an APB access by at most two cycles (the read and
  its gap);
- an APB read delays a player read by one cycle: the player does not issue
  in the cycle of the APB read, and its read falls after the gap; an APB
  write does not delay it;
- an APB write may be followed by a read in the next cycle, because a write
  needs no gap.

Two rules of the player keep these bounds. It issues no read in the gap of
its own read, also where that read was cancelled, because a new ramp's
read right behind it would keep a waiting APB access off the macro for four
cycles. Once the running ramp has sent a segment, and until the merge has
taken it, the player issues no read for a waiting command, so the ramp's
next read is issued within three cycles of the merge's grant, or within six
of the send where a command's read was already under way.

Writes are whole words (section Memories), so a player reads either the
old or the new word, never a mix.

Player and its read-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~

The player's read pipeline gains one stage: read (the address register
drives the macro), gap, load, use. A player keeps one read in the pipeline at
a time, so it reads at most once every five cycles, against four in the base.

- Running ramp: segment *j* + 1 is sent at *T*\ :sub:`j` and waits in the
  player's next-segment register until the merge grants it, at the latest in
  cycle *g* = *T*\ :sub:`j` + 6 (behind a link message, three other
  segments and an aged register write). That register also takes the word
  of segment *j* + 2, so its read follows the grant. In the derivative a
  kept command's reads (segment 0 and segment 1 of a start) are not issued
  while the running ramp's segment waits for the merge, so the run's read
  comes first after the grant: it is issued by *g* + 3 (one cycle for an APB
  read in *g* + 1, one for a link arrival), or by *T*\ :sub:`j` + 6 where a
  command's read was under way at the send, whichever is later
  (``make formal-two-cycle-read``, task ``bound``), read in *g* + 4, loaded at the end
  of *g* + 6 and in the player from *g* + 8 = *T*\ :sub:`j` + 14, two cycles
  before it is sent at *T*\ :sub:`j+1` ≥ *T*\ :sub:`j` + 16 (four in the
  base). Without that rule a command read issued at the grant, an APB read
  and an arrival would send segment *j* + 2 one cycle late (design review,
  row Y1). Segments are therefore sent in the cycle the ramp gives them, as
  in the base, and the Latency section holds unchanged: a segment is in tile
  3's queue by *T*\ :sub:`j` + 12, three cycles before its decision. The
  bench drives this case.
- Start command: segment 0 (the command segment's slope and step) and then
  segment 1 are read one after the other after the command arrives. Each
  read is later than in the base: one cycle for the gap, one more when an
  APB read takes the issue cycle (row Y2), and up to the running ramp's wait
  for the merge and its read (about eleven cycles) while a ramp runs. The
  command segment's transit has no cycle in this specification: it must
  only reach the tile before *T*, which the 128 cycles of lead leave room
  for, and a start that arrives after its time still fires at once on
  arrival at the tile, with the late flag, a few cycles later than on the
  base.
- Addresses are 9 bits and wrap at 512: a start ramp message's start
  address is argument bits 8:0. Bits 7:0 mean the same on both tops; bit 8
  selects the upper half of the table on ``bicske_dds_512`` and is ignored
  by ``bicske_dds``.

Every cycle count at every port stays: event latency 10 cycles on every
channel, one link message every seven cycles, the 128 cycles of lead, a
segment in its tile's queue three cycles before its decision, the merge's
eight-cycle bound on a register write, and the reset lengths.

APB side
~~~~~~~~

An SRAM window read takes one more ``clk`` cycle on the core side (the
gap), and an SRAM access may wait two cycles for a player read (the read
and its gap) instead of one. The core raises its acknowledge only after
the access, and the acknowledge's crossing starts then, so the extra cycles
add to the transfer. The interface description, section APB port, gives
the length of every transfer on both tops. From taking up an SRAM access to raising its acknowledge the core
takes four ``clk`` cycles, six when a player read is in the way, below the
bound of ten of section Clock-domain crossing. Register transfers are
unchanged.

Register map of the derivative:

- SRAM *m* is at 0x8000 + 0x1000 *m* (0x8000 to 0xBFFF); word *w* (0 to
  511) has its lower half at 8\ *w* and its upper half at 8\ *w* + 4, with
  the lower half held as in the base.
- ``ID`` reads 0xDD540103 (0xDD540102 in release 2.1): bits 15:8 give the
  top (0x00 for ``bicske_dds``, 0x01 for ``bicske_dds_512``), bits 7:0 the
  register set (0x03 from release 2.2).
- ``RAMP_WORDS`` (0x0008, *pclk*, RO) reads 512, the words a window holds.
  On ``bicske_dds`` 0x0008 stays unmapped and answers with ``apb_pslverr``.
- Every other register is the base's; 0xA000 to 0xBFFF is unmapped on
  ``bicske_dds``.

Software tells the tops apart by ``ID`` alone.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the base's width, 2,207.52 um (the tile row), the
tile row and its channel, the column channel between the SRAMs, the strips
and the pin edges. The SRAM block is two rows of two macros as in the base,
each row 72.56 um taller. The south band is derived again by the same
floorplan stage, from the taller macros and the logic's area, for the least
growth: the space beside the taller SRAM rows takes logic too, so the row
channel is derived from the logic's area less what the side strips hold.
The base's die is held by its frozen pins, and its row channel (252.58 um)
is off the row grid; the derivative's die is derived, and the stage snaps
the row channel and the core up to whole rows of 3.78 um. With the base's
row channel that would give 2,207.52 × 1,765.26 um (3,896,847 um2), 3,153
um2 within the goal of 3,900,000 um2, less than one row (8,344 um2), so the
row channel must not grow (design review, row Y4). The wider side strips
beside the taller rows hold 212,931 um2 of the logic, and the derived row
channel is 226.80 um against the base's 249.48 um: the die is 2,207.52 ×
1,738.80 um (3,838,436 um2), 120.96 um taller than the base's and 61,564
um2 within the goal (runs/derivative-512.rst). The floorplan stage logs the
derivation and stops where a derived die is over its goal.

Pins keep the base's names, edges and order, and each pin keeps its offset
from the south-west corner where the outline allows (every pin does: the
east pins lie below 386 um, the west pins below 550 um and the south pins
along the bottom edge). So the floorplan stage takes the base's pin places
with a derived die, where the base's frozen pins also freeze its die. The
supply straps follow the grid.
``make compare-lef`` against ``bicske_dds`` lists every difference.

Power grid
~~~~~~~~~~

As in the base: the TopMetal1 and TopMetal2 straps and ring, and Metal5
stripes over each SRAM's Metal4 supply pins, which reach the taller macros'
pins over their whole height. TopMetal2 spacing is measured by the
project's check, and static IR drop stays within the top's 1.0% share.

Clock tree
~~~~~~~~~~

As in the base: the four tile clock pins on their own branch, and the tree
to the top's registers and the four SRAM clock pins ``A_CLK``, which lie on
the macros' bottom edges and so move with the taller rows. Goals: insertion
at most 4.6 ns from the port, the four tile clock pins within 0.10 ns of
each other at every corner (the specification's limit is 0.3 ns), skew at
most 0.8 ns, top registers within 0.4 ns of the tile flops, and clock slew
within the specification's limit at every corner and mode.

Goals
~~~~~

The derivative's configurations (``bicske_dds_512`` at 7.5 ns and
``bicske_dds_512_156`` at 6.4 ns) include the locked limits of their name
and the base's goals: setup at least +0.100 ns at 6.4 ns and +0.300 ns at
7.5 ns, hold at least +0.040 ns at every corner and mode, and the top's own
power on the workload at most 12.14 mW at 6.4 ns and 10.28 mW at 7.5 ns.
The project's checks run on the derivative as on the base: flat timing
against the tile views within 100 ps at three corners under both grades,
scan shift and capture, four-state reset, peak power at 6.4 ns, the kit's
extra DRC rules and the strict antenna deck on the final GDS.

Memory self-test and SRAM test isolation
----------------------------------------

Both tops test their four SRAMs with a memory self-test (``mbist``) on the
macros' own BIST port group, and keep the SRAMs out of a scan test. The
tile, the ports, the outlines and the pin positions stay as released.

Structure
~~~~~~~~~

``u_mbist`` holds one sequencer for the four SRAMs, which are tested in
parallel with the same address and operation in every cycle. Beside each
SRAM a lane generates the write data and the expected word, compares and
captures the first failure. The same RTL serves both tops, with the ramp
address width and the SRAM read length as parameters.

- Access path: the macro's BIST port group (``A_BIST_EN``, ``A_BIST_MEN``,
  ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``,
  ``A_BIST_BM``), driven from registers. The functional ports keep their
  single source each.
- Clock: ``A_BIST_CLK`` is on ``A_CLK``'s net. The macro's timing views give
  ``A_DOUT`` an arc from ``A_CLK`` only, so one net times both port groups,
  and the macro's internal clock select cannot glitch. The sequencer and
  the lanes run on ``clk`` behind clock gates that are closed while no run
  goes on; the failure registers load only at a start, during a run and at
  its end.
- Compare: a lane takes the word from the read data register beside its
  macro, never from ``A_DOUT``, with the expected word and the address
  carried down a pipeline beside the read. On ``bicske_dds_512`` a self-test
  read keeps the two-cycle read of section The macro and its read: no access
  of any source in the cycle after it, and the read data register loads at
  the second edge.

Algorithm
~~~~~~~~~

March C- runs over every word for each of seven word-oriented data
backgrounds. In background 0 every bit is 0. In background *k* + 1 (*k* =
0 to 5) bit *i* of the word equals bit *k* of *i*, which gives
0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0,
0xFF00FF00FF00FF00, 0xFFFF0000FFFF0000 and 0xFFFFFFFF00000000. In the elements below "0" is the background and "1" its
complement, and every write has a full bit mask:

    ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)

The ascending order runs from word 0 up, the descending from the last word
down, and ⇕ is run ascending. A bit mask element follows, ascending over
every word: write all zeros with a full mask, write all ones through the
mask 0x5555..., read and expect 0x5555..., write 0xAAAA... through the mask
0xAAAA..., read and expect all ones. A mask bit that is ignored or stuck at
0 leaves a bit unwritten, and one stuck at 1 writes a bit that the data of
that write gives the other value, so each fails one of the two reads.

==========================================  ================================
fault class                                 detected by
==========================================  ================================
stuck-at 0 or 1 in a cell                   March C-, every background
transition fault (0 to 1 or 1 to 0)         March C- (w1 then r1, w0 then r0)
address decoder fault (two addresses, one   March C-, ascending against
word; a word no address reaches)            descending elements
coupling between two words (inversion,      March C-
idempotent, state)
coupling between two bits of one word       backgrounds 1 to 6: every pair
                                            of bits differs in one of them
bit mask ignored, or a mask bit stuck       bit mask element
==========================================  ================================

Run time
~~~~~~~~

The sequencer makes one access a cycle. On ``bicske_dds_512`` a read and
its gap take two cycles, so a read-write pair takes three. Counting from
the core edge at which the ``BIST_CONTROL`` write is taken (edge *S*):

- at *S* ``BUSY`` rises, ``DONE`` and the failure registers clear and the
  table state is set held;
- ``A_BIST_EN`` rises at *S* + 1, and the first access is in the cycle
  after edge *S* + 2, so the macro is idle in the cycle before and the
  cycle after the change;
- the *N* access cycles end at edge *L* = *S* + 2 + *N* (on
  ``bicske_dds_512`` the last one is the gap of the last read); the last
  read's word is in the read data register after *L* + 1 on both tops;
- ``A_BIST_EN`` falls at *L* + 1, the last compare is captured at *L* + 2,
  and ``BUSY`` falls and ``DONE`` rises at *L* + 2 = *S* + *N* + 4, so the
  cycles before and after the fall of ``A_BIST_EN`` have no access and no
  window access or ramp can follow before ``BUSY`` has fallen.

=========================  =========================  =========================
                           ``bicske_dds``             ``bicske_dds_512``
=========================  =========================  =========================
March C-, 7 backgrounds    7 × 10 × 256 = 17,920      7 × 15 × 512 = 53,760
bit mask element           5 × 256 = 1,280            7 × 512 = 3,584
access cycles              19,200                     57,344
entry and exit             4           4
edge *S* to ``DONE``       19,204              57,348
at 6.4 ns                  122.91 us              367.03 us
at 7.5 ns                  144.03 us              430.11 us
=========================  =========================  =========================

Start decision and table state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run overwrites all four ramp tables. The start of a run and the start of
a ramp are decided in one place, in ``u_mbist`` in the ``clk`` domain. A ramp
start is a link message with opcode 5 and a non-empty channel mask in the
chain head register. A self-test start request comes from the register file
at the core edge of a ``BIST_CONTROL`` write with bit 0 set, and is accepted
only if, in that cycle, no ramp start is in the chain head, no ramp player
is active and no run goes on. A player is active while it holds a waiting
command, has a ramp with a segment still to read or to send, has a read in
flight or a request to the merge. A ramp whose last segment (duration 0)
has been sent stays in force on its channel but no longer makes its player
active, so it never blocks a self-test. Otherwise it is refused: the
``REFUSED`` flag is set and nothing else changes. A ramp start from the link
therefore wins over a self-test start in the same cycle, because a link
message never waits.

The table state ``HELD`` (``TABLE_STATE`` bit 0, the register's only bit)
guards the tables. The core reset sets it and an accepted start sets it.
Only software clears it, by writing 0 to it once it has loaded the tables.
A write of 0 is ignored while a run goes on and while ``WINDOW_REFUSED`` is
set, because a window write refused during a run leaves a table word of
the self-test behind; a write of 1 sets it at any time. No write of a flag
in ``BIST_STATUS`` changes it. While ``HELD`` is set or a run goes on, every
player ignores ramp starts: the start is dropped for every channel of its
mask and the ``DROPPED`` flag (``BIST_STATUS``) is set. Every other message acts as before. So no player plays a table word
from a run's start until software declares the tables reloaded, whatever
resets fall between (design review, row B1). Because the core reset sets
``HELD``, software writes ``TABLE_STATE`` = 0 after it has loaded the tables
after every core reset; with that write both tops give release 2.1's
outputs wherever the self-test is not used.

Where requests meet during a run:

- An APB access to an SRAM window is refused: no SRAM access, a write has
  no effect, a read returns zero, the transfer ends normally and
  ``WINDOW_REFUSED`` is set.
- A register read returns the register's value, ``BIST_STATUS`` the run's
  state.
- A ``BIST_CONTROL`` start is refused (``REFUSED``), and the run goes on.
- A ramp start from the link is dropped (``DROPPED``).

Resets during a run
~~~~~~~~~~~~~~~~~~~

- ``rst_n`` ends a run at the edge at which the synchronized core reset
  reaches the domain. ``A_BIST_EN`` clears at that edge, which may follow
  a self-test access at once, the one exception to the rule below, and the
  tables are undefined. The self-test's registers read their reset values (``BUSY``,
  ``DONE``, ``FAIL`` and the failure registers zero, the sticky flags
  clear) and ``HELD`` is set.
- ``presetn`` alone leaves a run going. A status read after it returns the
  run's status.
- Both together act as ``rst_n``.

``A_BIST_EN`` idle rule
~~~~~~~~~~~~~~~~~~~~~~~

``A_BIST_EN`` selects the port group inside the macro and has no timing
arc in the macro's timing views. In synchronous operation it changes only
with the macro idle, with no access of either port group in the cycle
before and the cycle after the change (entry and exit above). The
assertion of the core reset, which clears it at the edge at which the
synchronized reset reaches the domain, is the exception (design review,
row B5). ``make formal-bist-enable`` proves the rule with
``rst_n`` held high after reset, on ``u_mbist``, the four SRAM wrappers, the
players and the core side of the register file with free link words, APB
requests and window accesses. ``make formal-two-cycle-read`` takes the
self-test as an access source of the 512-word macro beside the player and
the register file: no access of any source in the gap after a self-test
read, and the lane compares the word that its read returned. The
constraints bound the path from the ``A_BIST_EN`` register to the macros'
pins to one core period, because the idle rule leaves it a whole cycle.

Scan isolation
~~~~~~~~~~~~~~

In ``scan_mode`` the SRAMs take no access in shift or capture: the
functional and BIST memory enables are held low and ``A_BIST_EN`` at 0. A
scan test therefore keeps the ramp tables. Nothing is placed between
``A_DOUT`` and its read data register, whose one-cycle path on
``bicske_dds`` has about one gate of margin at 6.4 ns (design review, row
B3). Instead each read data register sits behind a clock gate that opens
only for the edge that loads a read (the edge after the read on
``bicske_dds``, the second edge after it on ``bicske_dds_512``), whose
functional enable is off in ``scan_mode`` and whose test enable is
``scan_en``. In capture the registers hold their shifted values, so capture
has no unknown value and needs no mask. The gate also stops the clock of
the 256 read data flops of ``bicske_dds`` at every edge that loads no read.
Release 2.1's record puts the derivative's own power, whose read data
registers are gated, 2.12 mW (6.4 ns) and 1.81 mW (7.5 ns) below the
base's, and the base's goals take 1.0 mW of that. The flops of a scan
test's last unload can start an SRAM access at the first edge after
``scan_mode`` falls, so the test leaves scan with ``rst_n`` low (the
integration notes give the sequence).

Production test
~~~~~~~~~~~~~~~

Neither scan nor the self-test covers the functional SRAM port (enables,
address, data, the bit mask and the macro's input select). Production test
is therefore:

1. Scan shift and capture, with no mask on the read data registers.
2. The self-test on both grades' clock, which covers the arrays, their
   decoders and sense amplifiers, the BIST port group and the read data
   registers.
3. An APB write of every word of every table, and only then a read-back of
   every word, in two passes whose data are complements, with data that
   differ between any two words of a table and take every bit to 0 and to
   1 (design review, row B4). Each 16-bit quarter of word *w* holding
   *w* in bits 8:0 and *w* bits 6:0 in bits 15:9 is such a pattern. It
   covers the register file's half of the functional port (enables,
   address, data), the window decode and the macro's input select, and the
   second pass can be the table load of the chip's start-up. It leaves
   untested the player's half of the port (its address and read enable
   into the port's multiplexer) and the functional bit mask, which is tied
   to all ones. The chip's test can reach the player's half only by
   playing ramps and watching ``dac_data``.

IDs and registers
~~~~~~~~~~~~~~~~~

``ID`` reads 0xDD540003 on ``bicske_dds`` and 0xDD540103 on
``bicske_dds_512``; bits 15:8 give the top and bits 7:0 the register set,
which differs from every earlier release's. The registers are in the
interface document.

Size
~~~~

The self-test is estimated at 2,600 to 3,200 cells a top (the sequencer,
four lanes and about 300 failure flops), and each top stays under the
ceiling of 20,000 synthesized cells. ``make unit-sizes`` gives the figures.
Its cells are placed in the south band's row channel beside the SRAMs'
pins, so the outlines stay.
