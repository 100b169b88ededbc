=========================
Kumara-SCC specification
=========================

Design
======

Kumara-SCC is the hub chip of one silicon-strip tracker module. Four
front-end readout chips of 128 strips each send their samples to it over
source-synchronous DDR links. For every triggered event the chip subtracts
pedestals and common mode, finds clusters, codes their width and position
with adaptive binary arithmetic coders and sends the event as one frame on a
6-bit forwarded-clock output link. An SPI port loads the calibration tables
and the registers.

The chip is one flat IHP SG13G2 die with about 33,000 standard cells, eight
SRAM macros and a ring of 59 pads. The core clock runs at 133.3 MHz (7.5 ns).
A front-end link delivers one event every 2.56 us, which is 341 core cycles,
and every rate in this document is measured against that figure.

What the chip shows at its pins (ports, link and frame formats, the SPI
protocol, registers and resets) is specified in the interface specification.
This document describes how the chip does it and derives its sizes and
margins.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Sign-off level
     - ``kumara``
   * - Top module
     - ``kumara_chip``, holding the pad cells and ``kumara_core``
   * - Modes
     - ``func`` and ``shift``
   * - Size parameter
     - ``NUM_ENGINES``, 1 to 3, set to 1, on ``kumara_chip`` and ``kumara_core``
       (2 in the derivative with two engines)
   * - Clocks in ``func``
     - ``core_clk`` (7.5 ns), ``lnk0_clk`` to ``lnk3_clk`` (20 ns), ``spi_sclk``
       (100 ns), ``out_div_clk`` (core clock divided by 2, internal) and
       ``out_clk`` (forwarded, generated on the ``out_clk`` port)
   * - Clocks in ``shift``
     - ``core_clk`` only, 40 ns, at the ``core_clk`` port

The number of coder engines is the size parameter. The requirements plan two
engines, which would give nine macros and sixteen SRAM clock pins. The first
synthesis counted 33,260, 43,720 and 57,415 standard cells for one, two and
three engines. One engine comes nearest the planned 31,000 cells, so
``NUM_ENGINES`` is 1 (the run record First synthesis and the engine count), and
the chip has eight SRAM macros with fourteen clock pins. The RTL still accepts
2 and 3, and wherever a rule depends on the engine count this document gives
it for any value. The derivative with two engines, release 3.0, is described
in section Derivative with two engines.


Data flow
=========

Samples enter at the four link receivers, cross into the core clock in small
FIFOs and are corrected and clustered by one lane processor per link. The
dispatcher groups the four lanes' results into chip events and hands each
event to one coder engine. The framer wraps the engine's output into a frame
in the output queue, and the serializer sends committed frames on the output
link.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 14 46 18

   * - Unit
     - Clock
     - Job
     - Planned cells
   * - Link receiver, x4
     - ``lnkN_clk``
     - DDR capture, sample assembly, framing by count, write side of the link FIFO
     - 600 each
   * - Lane processor, x4
     - core
     - FIFO read side, pedestal subtraction, common mode, clustering
     - 2,200 each
   * - Calibration arbiter, x2
     - core
     - shares one calibration SRAM between two lanes and SPI
     - 300 each
   * - Dispatcher
     - core
     - joins lanes into chip events, gathers clusters, chooses the engine
     - 1,500
   * - Coder engine, x ``NUM_ENGINES``
     - core
     - binarizer, context read-modify-write with bypass, arithmetic coder,
       probability update, output packer
     - 5,000 each
   * - Framer
     - core
     - header, payload, charges and CRC-16 into the output queue
     - 1,500
   * - Output serializer
     - core and ``out_div_clk``
     - reads committed frames, 6 bits per ``out_clk`` cycle, idle between frames
     - 800
   * - SPI and registers
     - ``spi_sclk`` and core
     - mode-0 slave, register bank, table access, status counters
     - 2,000
   * - Clock, reset and test
     - all
     - pads, reset synchronizers, clock muxes, clock gates
     - 500

The cell figures in the table are the plan's estimates, which add up to about
23,100 before scan with one engine. The first synthesis gave 33,260 standard
cells, of which 31,236 are not buffers or ties. An engine alone takes about
10,400 cells against the 5,000 planned, two thirds of them in its flop FIFOs
and bit packer.


Link receiver and FIFO
----------------------

Each link carries one 10-bit sample per link clock cycle. The receiver takes
the upper five bits and the frame bit on the rising edge of ``lnkN_clk`` and
the lower five bits on the following falling edge, in flops placed beside the
pads. A frame bit marks strip 0 of an event, and the receiver then counts
exactly 128 samples. It writes each sample of an event into the link FIFO as
a 12-bit entry ``{start, abort, sample[9:0]}``, with ``start`` set on strip 0.

A frame bit at samples 1 to 127 is misplaced. The receiver writes an abort
entry (``abort`` set, the rest 0), drops the event in progress and searches
for the next frame bit. The misplaced bit itself starts nothing. Samples
outside an event are never written. The exact rules seen at the pins are in
the interface specification, section Front-end links.

The link FIFO (``link_fifo``) holds eight entries in flops written in the
link domain. Its Gray-coded pointers cross each way through two-flop
synchronizers. There is no back-pressure, because the core drains faster than
a link fills as long as the link sends no more than one event per 2.56 us
(see Buffer depths). A write into a full FIFO is dropped and sets
a sticky overflow flag, which STATUS shows.


Lane processor
--------------

A lane processor writes one event into its event store while it processes
the previous one. Both live in the lane's two-port SRAM, in two buffers of
128 words addressed ``{buffer, strip[6:0]}``.

Arrival
~~~~~~~

On a start entry the lane asks the dispatcher whether to keep the event
(``start``), and the dispatcher answers from registers with ``join_valid`` and
``join_accept`` in the next cycle. The start entry stays at the head of the
link FIFO until the answer, because it carries strip 0. If the event is
joined and a buffer is free, the lane writes it. If it is joined but both
buffers are still in use, the event overruns. Its samples are discarded, and
the lane still delivers an empty record with status 2 for it. An event that
is not joined is discarded up to the next start entry.

For every sample of a joined event the lane reads the calibration word of
that strip through the calibration arbiter and computes

::

   d = sample - pedestal                 11-bit signed, -1023 to 1023

It writes ``{mask, nthr, sthr, d}`` to the store. For an unmasked strip it
also adds ``d`` to ``sum1`` and 1 to ``count1``.

An abort entry during an event, a timeout (fewer than 128 samples within
400 core cycles of the start entry) or a start entry before strip 127 (which
only a lost entry can cause) abandons the event. The lane then delivers an
empty record with status 2 and counts the error. An abort entry outside a
joined event is counted as well. After strip 127 the event goes into a
four-entry event queue for processing.

Common mode
~~~~~~~~~~~

All arithmetic is integer and bit exact. A division truncates toward zero,
as in C.

::

   mean1 = count1 ? trunc(sum1 / count1) : 0

   pass A, strips 0 to 127:
     if unmasked and (mean1 - W) <= d <= (mean1 + W):
       sumA += d
       countA += 1

   cm = countA ? trunc(sumA / countA) : mean1

``W`` is the CM_WINDOW register, which pass A reads live at every strip. A
write during pass A can therefore give that event a mix of two windows (see
the interface specification, section Shared resources and ordering). Two
cases bypass the divider. When pass A accepts no strip, the common mode is the
first mean. When every strip is masked, ``count1`` and ``countA`` are both 0 and
the common mode is 0.

For example, take a lane with 125 strips at ``d = 0`` and three at ``d = 740``,
none masked, and ``W = 16``. Then ``sum1 = 2220`` and ``mean1 = 17``, so pass A
accepts values of ``d`` from 1 to 33. No strip lies there, and ``cm = 17``.

Clustering
~~~~~~~~~~

Pass B reads the event again and subtracts the common mode.

::

   c = d - cm                            12-bit signed
   qualifies = unmasked and c > nthr     thresholds are unsigned 10 bits, compared as signed
   seed      = qualifies and c > sthr

A cluster is a maximal run of consecutive qualifying strips of this lane that
contains at least one seed. Its record is the first strip (7 bits, within the
lane), the width (1 to 128, carried as ``width - 1`` in 7 bits) and the charge,
which is the sum of ``c`` over the run saturated to 255. Clusters come out in
strip order. A lane keeps at most 16 clusters per event and counts the rest as
dropped. In the example above, if the three strips at 740 are adjacent and
above their thresholds, they form one cluster of width 3 whose charge
``3 x 723`` saturates to 255.

Record
~~~~~~

The lane's record for an event is its clusters followed by an end entry. It
goes to the dispatcher as a valid and ready stream of 25-bit entries
``{last, data[23:0]}``.

.. list-table:: Record entries
   :header-rows: 1
   :widths: 15 10 75

   * - Entry
     - last
     - data
   * - cluster
     - 0
     - ``{first[6:0], width_m1[6:0], 2'b00, charge[7:0]}``
   * - end
     - 1
     - ``{status[1:0], 14'b0, drops[7:0]}``, status 0 for ok and 2 for an error

The lane holds a whole record (16 clusters and the end entry) in a flop FIFO
of 17 entries. The pipeline behind the SRAM cannot stall, so pass B reads a
strip only when that FIFO has room for a cluster from every strip in flight.
Once the lane holds 16 clusters, later ones are only counted, and pass B runs
on at full rate.

Memory words
~~~~~~~~~~~~

The two calibration SRAMs hold one 32-bit word per strip, in the format given
in the interface specification, section Address map. SRAM ``k`` serves lanes
``2k`` and ``2k+1``, and the word of strip ``s`` of lane ``l`` sits at address
``{l[0], s[6:0]}``. The global strip is ``l x 128 + s``, which is also the
word's SPI address, so SPI reaches SRAM ``s[8]`` at word ``s[7:0]``.

The event store word holds [10:0] ``d`` (signed), [20:11] the seed threshold,
[30:21] the neighbor threshold and [31] the mask.


Calibration arbiter
-------------------

Each calibration SRAM has one arbiter with three clients: two lanes and SPI.
A lane holds its request until it is granted, and it takes its next sample
in the cycle of the grant, so it can ask in every cycle. SPI goes first and
is granted in the cycle after its request reaches the arbiter. It asks once
per transfer, about once every 5.6 us at 10 MHz. The lanes alternate when
both ask: only a cycle in which both ask and one of them is granted moves the
preference, so the lane that lost the last such cycle wins the next one, and
a cycle that SPI takes leaves the preference as it is. A lane therefore gets
at least every other cycle of those that SPI leaves while its partner asks
too. Read data returns a fixed three cycles after the grant.

SPI's grant must not depend on the lanes' requests, because the core reset
clears those at any time (section Resets). With the lanes ahead of SPI, a
lane request cleared just before a clock edge could turn a waiting SPI write
into a grant inside that edge's setup window.


Dispatcher
----------

The dispatcher joins lanes by arrival, not by count. The first start from an
enabled lane opens chip event ``n``, and another enabled lane joins it if its
own start comes within 64 cycles of the opening. A lane that is disabled, in
error, or outside the window gives an empty record for that event, which the
header marks. The exact outcomes at the window's edges are listed in the
interface specification, section Shared resources and ordering.

Window and holdoff
~~~~~~~~~~~~~~~~~~

After an event opens, no new event can open for 277 cycles (the holdoff,
341 - 64). A start that comes after the window but inside the holdoff is a
window error. It is counted, the lane's samples are discarded
(``join_accept`` = 0), and the lane is absent (status 3) from event ``n``. A
second start of a lane that joined event ``n``, in the window or the holdoff,
is a window error too and its samples are discarded, but the lane keeps the
record of its first start. That record has status 2, since only an aborted
event lets a lane start again so soon.
After the holdoff, the next start opens event ``n+1``.

The holdoff keeps a late lane from opening a false event. For example, let
lanes 0 to 2 start at cycle 0 and lane 3 at cycle 70, with events 341 cycles
apart. Without a holdoff, lane 3 would open an event at cycle 70, and lanes 0
to 2 at cycle 341 would open yet another, so every event number after it would
be shifted. With the holdoff, lane 3 is a window error at cycle 70 and at every
later event, and lanes 0 to 2 keep opening events every 341 cycles. The value
277 is the largest that still lets a lane whose starts lead the opening lane's
by up to 64 cycles open the next event.

Events that are open and not yet gathered sit in a table of four entries.
When it is full, a start that would open an event refuses it instead. The
refused event takes the next event number, so the numbers of later events
stay true to their triggers, but it gets no table entry and no frame. Its
window and holdoff run as for an opened event, and every start in them,
the first included, is a window error. The dispatcher counts refusals since
the last opened event, and that event's frame carries the count as its
skipped events (saturating at 63), after which the count clears. The count
and the event number are written into the table entry in the cycle in which
the event opens, and the count is 0 from the next cycle. A refusal takes the
starting lanes from LANE_ENABLE, as an opening does, but it leaves the
effective enable mask unchanged, so the starts in the refused window and
holdoff are judged against that mask.

Lane enable
~~~~~~~~~~~

The dispatcher keeps an effective enable mask. It takes LANE_ENABLE into the
mask when an event opens, and at once while the event table is empty. A lane
whose effective enable is 0 joins no new event (status 1, disabled). Its
reset is asserted only after every event that it joined has had its record
taken, so disabling a lane never destroys an event that it is still
processing. The lane reset stays asserted for at least 16 cycles and is
released once the effective enable is 1 again.

From revision 3 on, LANE_ENABLE resets to 0 and every lane reset resets
asserted, so no lane runs between ``rst_n`` and the host's first enable,
not even for the few cycles that the dispatcher would need to assert the
resets itself. Their counters start at 0 with ``rst_n``, so the first
release comes 16 cycles after the core leaves reset at the earliest. The
effective mask still resets to 0xF. It takes LANE_ENABLE (0) in the first
cycle after reset, because the event table is empty, and no start can reach
the dispatcher before then, because every lane is in reset.

Gathering and engine choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events are gathered in order once their window has closed. For lanes 0 to 3
in turn, the dispatcher takes the record of every lane that joined and
forwards each cluster to the chosen engine as
``{first_global[8:0], width_m1[6:0], charge[7:0]}``, with
``first_global = lane x 128 + first``. The lane's status and drop count come
from its end entry. A lane that did not join takes its status from the table
(1 if disabled at the opening, 3 if absent).

Because the lanes are taken in order, the engine's limit cuts in lane order:
the clusters beyond the first ``8 x NUM_ENGINES`` of an event are dropped,
and they are always the last lanes' last clusters. Lane 3 therefore loses
first at every overload. We accept that, because a fixed order keeps the
clusters in global strip order, which the position deltas need, and because
the frame says exactly which lanes are incomplete. The dispatcher keeps two
drop counts. The lane drop count sums the drop counts of the end entries
(the lanes' limit of 16), and the engine drop count counts the clusters cut
here. A joined lane gets its cut flag when its own drop count is not 0 or
when at least one of its clusters was cut here.

The engine is chosen by a rotating counter from 0 to ``NUM_ENGINES - 1`` that
advances once per event, including events with no clusters. It does not
depend on the event number, which wraps at 65,536 and would stop naming the
engine after a wrap when ``NUM_ENGINES`` is 3. The engine index goes into
every frame header.

The dispatcher starts loading an event into engine ``e`` only when that
engine's input FIFO is empty and its initialization is done. It loads at most
``8 x NUM_ENGINES`` clusters and counts the rest as dropped, then pushes an end
marker (``last`` = 1, data 0 but for the restart bit in data bit 0). An event
with no clusters sends nothing to the engine. Finally it pushes a descriptor
to the framer.

The dispatcher also keeps the context restart schedule. For each engine it
holds a position, the number of events with clusters loaded into the engine
since its last restart, and a restart request flag. The position is 0 after
reset and counts up to at most 1,023. The interval ``N`` is 16, 64, 256 or
1,024, from the INTERVAL field of the RESTART register (64 after reset).

* An event loaded at position 0 is coded from the initial context words, so
  its descriptor has the restart bit set.
* When the dispatcher sends an event's end marker and the position is
  ``N - 1`` or more, with ``N`` as the register holds it in that cycle, the end
  marker has the restart bit set. The engine then restarts its contexts in
  the update pass after that event. The dispatcher keeps that bit with the
  event, and once the event is described the position returns to 0 if the
  bit was set and goes up by one if it was not. A write of INTERVAL between
  the end marker and the description changes neither.
* A write of 1 to the NOW bit of the RESTART register sets the request flag
  of every engine. The dispatcher takes an engine's flag when it starts
  loading the next event into that engine (when it leaves the wait for the
  engine). It then clears the flag, sets the position to 0 and sends the
  engine a restart command, which makes the engine run a restart pass before
  it codes that event. The event is therefore coded from the initial words
  and marked, or, if it has no clusters, the position stays 0 and the next
  event with clusters is the marked one. A flag that is set in the cycle in
  which it is taken stays set for the following event, so a request is
  never lost.
* An event without clusters leaves the position as it is.

Loading overlaps coding, so one event can already sit in the engine's input
FIFO when a request arrives. That event is not affected, and the mark goes
to the first event with clusters whose loading starts after the write has
reached the core. The host can see a request that has not been taken yet in
the PENDING field of RESTART.

The same rules cover every order of writes and engine states, with one
engine:

.. list-table:: Writes to RESTART and their effect
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Effect
   * - no write, or writes of INTERVAL 1 with NOW 0
     - a restart every 64 coded events, the first event after reset
       included. The frames and their cycles on ``out_data`` are exactly those
       of revision 0 of the chip. Only ID and RESTART read differently
   * - a shorter interval, written when the position is already at or past
       its ``N - 1``
     - the next event with clusters ends with a restart, so the event after
       it is marked, then every ``N`` events
   * - a longer interval
     - the position keeps counting up to the new ``N - 1``, so the next
       restart comes ``N`` events after the last one
   * - INTERVAL written between an end marker and its description
     - the restart bit already sent decides, as above
   * - NOW while the engine codes an event or runs its update pass
     - the event in the engine and its update pass are not affected. The
       flag is taken with the next event loaded, which waits for a restart
       pass after the running pass. The next event with clusters is marked
   * - NOW in the cycle in which an end marker with the restart bit is sent
     - the update pass restarts the contexts as scheduled, and the flag is
       taken with the next event, which gets a restart pass as well. Only
       one event is marked, and the count starts from it
   * - NOW in the cycle in which the dispatcher takes the flag
     - the flag stays set and is taken with the following event, which gets
       a second restart pass and the mark
   * - NOW during the initialization after reset
     - the flag waits for the first event, whose restart pass follows the
       initialization. The first event with clusters is marked, as it is
       anyway
   * - NOW while no event is in flight
     - the next event with clusters is marked
   * - NOW taken with an event without clusters
     - the engine runs the restart pass on its own (its STATUS idle bit is 0
       for about 40 cycles), and the next event with clusters is marked and
       gets no second pass
   * - NOW written again before the flag is taken
     - one request, since the flag is already set

A write with NOW set leaves INTERVAL as it is, and a write with NOW clear
writes INTERVAL, so a restart request never changes the interval.



.. list-table:: Descriptor, 57 bits, most significant field first
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - engine
     - 2
     - engine index
   * - event number
     - 16
     - count of numbered events, opened or refused, from 0 after reset
   * - lane status
     - 8
     - lane ``l`` in bits ``2l+1:2l``
   * - restart
     - 1
     - the engine's position in the restart schedule is 0, so an event with
       clusters is coded from the initial context words. The bit is also
       set for an event without clusters at position 0, and the framer
       ignores it there.
   * - cluster count
     - 8
     - clusters loaded into the engine
   * - lane drop count
     - 6
     - drops of the end entries, summed and saturating at 63
   * - engine drop count
     - 6
     - clusters cut by the engine's limit
   * - lane cut flags
     - 4
     - lane ``l`` in bit ``l``
   * - skipped events
     - 6
     - refused events since the last opened one, saturating at 63


Coder engine
------------

Each engine codes whole events, one binary decision (bin) per clock. The
context probabilities stay fixed for the length of an event and are updated
from that event's counts before the engine starts its next event.

Contexts
~~~~~~~~

The engine's two-port SRAM holds 256 context words, of which 28 are used.
The initial word is ``0x00000080`` (``P`` = 128, no counts).

.. list-table:: Context word and addresses
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Definition
   * - Word
     - [7:0] ``P``, the probability that the bin is 1, in units of 1/256.
       [17:8] ``n0`` and [27:18] ``n1``, 10 bits each, saturating at 1023.
       [31:28] 0, except in a word written over SPI, which keeps them as
       written until the update or a restart rewrites the word.
   * - ``W_PREFIX[k]``
     - ``k``, for ``k`` 0 to 3
   * - ``W_SUFFIX[j]``
     - ``4 + j``, for ``j`` 0 to 6
   * - ``D_PREFIX[k]``
     - ``11 + k``, for ``k`` 0 to 8
   * - ``D_SUFFIX[j]``
     - ``20 + j``, for ``j`` 0 to 7
   * - 28 to 255
     - unused, initialized and never read by coding

Binarization
~~~~~~~~~~~~

Each cluster gives the bins of its position delta first, then those of its
width.

::

   position delta
     d = first_global - prev_end          prev_end = 0 at the start of each event,
                                          then first_global + width after each cluster
     nb = 0 if d == 0, else floor(log2 d) + 1
     prefix: for k = 0 to 8, bin (nb > k) with context D_PREFIX[k],
             stopping after the first 0 bin or after nine 1 bins
     suffix: if nb >= 2, bits d[nb-2] down to d[0], bit j with context D_SUFFIX[j]

   width
     v = width - 1                        0 to 127
     prefix: for k = 0 to 3, bin (v > k) with context W_PREFIX[k],
             stopping after the first 0 bin
     suffix: if v >= 4, u = v - 4 as bits u[6] down to u[0], bit j with context W_SUFFIX[j]

The worst case is 17 delta bins and 11 width bins, 28 bins per cluster. For
example, a first cluster at global strip 300 of width 3 gives ``d = 300`` and
``nb = 9``. That is nine prefix 1 bins, then the suffix bits ``d[7]`` to ``d[0]``
(``0, 0, 1, 0, 1, 1, 0, 0``) on ``D_SUFFIX[7]`` to ``D_SUFFIX[0]``, then the width
bins 1, 1, 0 on ``W_PREFIX[0]`` to ``W_PREFIX[2]``, 20 bins in all.

Arithmetic coder
~~~~~~~~~~~~~~~~

The coder starts fresh for every event and is flushed after the event's last
bin. It must match this procedure bit for bit.

::

   init:
     L = 0 (10 bits), R = 510 (9 bits), outstanding = 0

   encode(b, P):
     R1 = (R[8:4] * P[7:2]) >> 2
     R0 = R - R1
     if b == 1:
       L = L + R0
       R = R1
     else:
       R = R0
     while R < 256:
       if L < 256:
         put_bit(0)
       else if L >= 512:
         L = L - 512
         put_bit(1)
       else:
         L = L - 256
         outstanding = outstanding + 1
       R = 2 * R
       L = 2 * L

   put_bit(x):
     emit x, then emit (1 - x) outstanding times, then outstanding = 0

   flush:
     put_bit(L[9]), then emit L[8], L[7], ..., L[0]

``R1`` is a 5 by 6 bit product built from shifts and adds, never a full
multiplier, because the range loop closes in one cycle. For ``P`` from 8 to
248 both sub-ranges are at least 8, ``L + R`` never exceeds 1024, and a bin
takes at most five renormalization steps. An event therefore codes into at
most ``5 x bins + 10`` bits. An event with no clusters codes nothing and emits
nothing.

For example, the first bin of an event with ``P = 128`` gives
``R1 = (31 x 32) >> 2 = 248`` and ``R0 = 262``. A 0 bin leaves ``L = 0`` and
``R = 262``. A 1 bin gives ``L = 262`` and ``R = 248``, and one renormalization
step takes them to ``L = 12``, ``R = 496`` with one outstanding bit.

Decoder
~~~~~~~

The receiver, and the reference model, decode with the same sub-ranges.

::

   init:
     R = 510, V = first 10 bits of the payload (bits past its end read as 0)

   decode(P):
     R1, R0 as in encode
     if V >= R0:
       b = 1
       V = V - R0
       R = R1
     else:
       b = 0
       R = R0
     while R < 256:
       R = 2 * R
       V = 2 * V + next bit

The cluster count in the frame header tells the decoder how many clusters to
read, and the binarization tells it which context each bin uses and when a
prefix ends.

Counts and bypass
~~~~~~~~~~~~~~~~~

Every coded bin increments ``n0`` or ``n1`` of its context, saturating at 1023.
The bin reads its context on port B, and the new count is written back on
port A three clocks after the read. A read of the same context two or three
clocks later takes the bypassed count, and the SRAM read data of that address
is discarded. Consecutive bins never share a context, so one clock apart
cannot happen. The probability itself does not change during an event, so the
range loop takes ``P`` from a register, never through the bypass logic.

Update
~~~~~~

After the event's last bin the engine waits until the last count write has
retired, then updates addresses 0 to 31, one per clock (read on B, write on
A), and clears their counts.

::

   n = n0 + n1
   if n == 0:
     P' = P
   else:
     d = 256 * n1 - P * n                 signed
     k = floor(log2 n) + 2
     delta = d >>> k                      arithmetic shift, rounds toward minus infinity
     delta = min(max(delta, -32), 32)
     P' = min(max(P + delta, 8), 248)
   word' = {4'b0, 10'd0, 10'd0, P'}

The step is bounded, a context with no counts keeps its probability, and the
clamp keeps both sub-ranges at least 8. For example, an event whose only
cluster has width 1 leaves ``W_PREFIX[0]`` with ``n0 = 1`` and ``n1 = 0``, which
moves ``P`` from 128 to 96. Counts of ``n0 = 3`` and ``n1 = 5`` move ``P`` from 128
to 136.

Restart
~~~~~~~

An engine's contexts adapt from event to event, so a receiver that misses
one frame would decode every later frame of that engine wrongly. The
contexts are therefore restarted on a schedule. When the end marker of
an event has its restart bit set, the update pass after that event writes
the initial word ``0x00000080`` to each of the addresses 0 to 31 in place of
the updated word. It takes the same cycles as a normal update. The next
event with clusters is then coded from the initial words, which the
dispatcher marks in its descriptor, and the framer sets the restart mark of
its frame. With the dispatcher's schedule this happens for the first coded
event after reset (coded from the words that initialization wrote) and
every ``N``-th coded event after it, with ``N`` from the RESTART register.
A context word written over SPI after the restart and before that event is
coded is used by the event, which still carries the restart mark. This holds
after the initialization, after an update pass that restarted the contexts,
and after the restart pass of a NOW request, because the dispatcher takes the
request when it starts loading an event, the engine runs the pass at once and
then idles until the lanes' records arrive, and an access in that time is
accepted. Such a frame and the engine's later frames up to its next restart
decode wrongly.

A restart command from the dispatcher (a request taken with the next event,
see Dispatcher) sets a pending flag in the engine. The flag is held on the
free clock, like the input FIFO, and keeps the engine's clock gate open, so
a command is never missed while the engine sleeps. An engine with the flag
set runs a restart pass once its controller is back in the idle state and
no SPI access is in flight, whatever its input FIFO holds: the same sequence
as an update pass, with the initial word written to addresses 0 to 31, which
clears the flag. The flag blocks the start of the next event, so the pass
always comes first. It never shortens or changes a pass already running, so
a command that arrives while the engine codes or updates takes effect after
that pass. From the command until the pass's last write has retired, the
engine is not idle: its STATUS idle bit reads 0, and context accesses over
SPI are refused and counted. The next event waits about 40 core cycles
(0.3 us) longer.

The interval is a trade between coding efficiency and recovery. Each
restart costs coding efficiency in the few events that the contexts need to
adapt again, and a receiver that has lost a frame decodes again after at
most ``N`` frames of that engine. The reset value of 64 keeps the behaviour of
revision 0. A clean link can use 256 or 1,024 and keep more of the coding
gain, while 16 bounds the loss after a bad frame more tightly. The initial
word is fixed. A context written over SPI keeps its value only until the
next restart, and the receiver cannot follow it (interface specification,
section Decoding). A restart discards such words, since it rewrites every
context that coding uses. After writing contexts, the host writes NOW, so
that the first frame with clusters of every engine whose loading starts
after the request carries the restart mark, and the receiver is in step
again from that frame instead of after up to ``N`` frames. A request written
before the context writes does not cover them. Frames coded with
the written words before it carry no mark and decode wrongly, and the
receiver cannot tell them apart. A host that wants no such frame disables
the lanes, waits until STATUS shows each disabled lane in reset and then
every engine idle, writes the contexts and NOW, and enables the lanes again.
The lane resets come first because an engine also reads idle between two
events, while an event opened under the old enables can still wait for its
records. SPI_REFUSED, read before and after, shows any write that was refused
all the same.

The switch from coding to the update, and back to coding of the next event,
is a hazard in both directions, because the first read after the switch can
hit a context whose write is still in flight. We drain instead of bypassing.
The update's first read waits for the last count write, and the next event's
first read waits for the last update write. The two drains cost about 8
cycles per event.

Initialization and SPI access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After every core reset the engine writes the initial word to all 256
addresses through port A, which takes 256 cycles, and only then reports
``init_done``. It accepts no event before that.

SPI reaches the contexts only while the engine is idle, which means that its
controller is idle (not initializing, coding, draining, updating or flushing)
and its input FIFO is empty. The access then goes through the port A arbiter
and reads or writes one word, and the engine starts no event until it has
completed. Otherwise it is refused, as the interface specification describes
under Shared resources and ordering.

Input and output
~~~~~~~~~~~~~~~~

The engine's input FIFO holds ``8 x NUM_ENGINES + 1`` entries of 25 bits, one
event's clusters and its end marker.

For an event with clusters the engine sends its words to the framer through
an output FIFO of ``4 x NUM_ENGINES`` words, as a valid and ready stream of
30-bit words with a ``last`` flag. The payload words carry the coded bits most
significant first (bit 29 first), and the last one is padded with zeros. The
charge words follow, three charges per word at [29:22], [21:14] and [13:6] in
cluster order, with [5:0] and unused slots at 0. ``last`` marks the final
charge word.


Framer
------

The framer takes descriptors in order from a FIFO of ``NUM_ENGINES + 1`` entries. For each one it
reserves the W0 slot at the frame's base, writes W1 and W2, the engine's words
and the CRC word, then fills W0 with the start symbol and the length, and
finally moves the committed pointer past the frame. Because the whole frame is
in the queue before it is committed, the serializer never waits inside a
frame. The frame format itself is in the interface specification, section
Frame format.

W1 and W2 come from the descriptor. W1 also carries the reset mark, which a
flag set by reset puts into the first frame written after it, and the
restart mark, which is the descriptor's restart bit when the cluster count
is not 0.

The CRC runs over W1 to the last charge word, 30 bits per word, most
significant bit first.

::

   crc = 0xFFFF
   for each word w from W1 to the last charge word:
     for i = 29 down to 0:
       feedback = crc[15] xor w[i]
       crc = (crc << 1) & 0xFFFF
       if feedback:
         crc = crc xor 0x1021

The framer writes a word only when the queue has room. It stops at 253 words
in use, so that equal read and write pointers always mean an empty queue.


Output serializer
-----------------

The serializer reads the queue on port B only below the committed pointer and
sends each word as five 6-bit symbols, bits [29:24] first, one symbol per
``out_clk`` cycle (15 ns). It starts a frame only once the whole frame is
committed, prefetches one word so that a frame goes out without gaps, and
sends IDLE (``6'h00``) only while nothing is committed.

The symbol register runs on the core clock and loads on the edge where the
divider's phase rises. The output register, which is the only logic on
``out_div_clk``, takes the symbol on the next falling edge of ``out_div_clk``,
one core cycle later. ``out_clk`` comes from its own flop, which takes the
divider's phase on the falling edge of the core clock, so the forwarded clock
trails ``out_div_clk`` by half a core cycle and the data change 11.25 ns before
each rising edge of ``out_clk`` (see Output link). The read pointer returns to
the framer to free queue space.


SPI and registers
-----------------

The SPI slave shifts 56-bit transfers in mode 0. Its shift logic runs on
``spi_sclk`` and has no clocked reset synchronizer, because ``spi_sclk`` runs only
during a transfer. It is cleared while ``spi_cs_n`` is high or ``rst_n`` is low.
A read request is passed to the core after the address, and a write after
the last data bit, each by toggling a request over held words (address,
data, direction). The core answers with an acknowledge toggle and a held read
word. Both toggles cross through two-flop synchronizers, and the held words
are stable while they are read. The toggles are reset by ``rst_n`` alone,
because the core may still be reading them after ``spi_cs_n`` rises. The held
words have no reset (section Resets).

The register bank decodes the access into registers, calibration words (via
the calibration arbiters) and context words (via the engines). Its access
logic sits behind a clock gate that opens on a request, while its status
counters run on the ungated clock. The address map, the register fields and
the transfer format are in the interface specification, section SPI.


Memories
========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 30 8 30 32

   * - Macro and instances
     - Count
     - Use
     - Ports
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, ``u_store0`` to ``u_store3``
     - 4
     - lane event store, two buffers of 128 words
     - A writes arriving samples, B reads the passes
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, ``u_calram0``, ``u_calram1``
     - 2
     - calibration of two lanes each
     - one port, shared by the calibration arbiter
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, ``gen_engine[e].u_ctxram``
     - ``NUM_ENGINES``
     - contexts of one engine
     - B reads, A writes back, initializes and serves SPI
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, ``u_outq``
     - 1
     - output queue, one 30-bit word per entry ([31:30] = 0)
     - A written by the framer, B read by the serializer

Every macro sits behind a wrapper, ``sram_dp256x32`` or ``sram_sp256x32``. The
wrapper ties the BIST pins to 0, DLY to 1 and BM to all ones, drives MEN from
``en``, WEN from ``we`` and REN from ``en & ~we``, and clocks both ports of a
two-port macro from the one ungated core clock.

In the layout every tied pin gets a tie cell of its own beside it. A tie net
shared by many pins would be buffered across the core, and no repair looks at
the slew of a constant net, while the memory pins must still meet their
Liberty limit.

A read presents ``en = 1``, ``we = 0`` and the address in cycle ``k``, and the macro
samples them at the edge that ends that cycle. The wrapper registers DOUT at
the next edge in flops beside the macro's pins, so ``rdata`` is valid in cycle
``k+2`` and holds until the next read on that port completes. Callers drive
``en``, ``we``, the address and the write data straight from flops.

The two ports have no collision logic. A read of an address that the other
port writes in the same cycle returns undefined data, and the wrapper's
simulation model returns X for it. Each design keeps clear of that case:

- The lane store writes one buffer on port A and reads the other on port B.
- The context SRAM discards the read of an address whose write-back is in
  flight and takes the bypassed value instead. The update writes each
  address after reading it, and initialization and SPI use port A while
  port B is idle.
- The output queue is written only at or above the committed pointer and read
  only below it.


Clocks, resets and test
=======================

Clocks
------

The core clock, the four link clocks and the SPI clock are asynchronous to
each other. Every crossing is one of these structures:

- the link FIFOs, with Gray pointers into two-flop synchronizers and
  entries that the lane reads straight from the link-domain flops once the
  synchronized write pointer shows them,
- the SPI request and acknowledge toggles with their held words,
- the reset synchronizers.

Each crossing is constrained with a maximum delay of at most 7.5 ns.

``out_div_clk`` is a synchronous divide by two of the core clock. A toggle flop
on ``core_clk`` drives a kept buffer (``u_divider/u_out_div_buf``), where the
constraints define the divided clock. The toggle flop's state also goes to
the serializer as ``div_phase``. The output registers run on the falling edge of
``out_div_clk``.

``out_clk`` is driven by a second flop of the divider (``u_divider.fwd_phase``),
which takes ``div_phase`` on the falling edge of ``core_clk``, through a clock
mux (``u_fwd_clkmux``) to its pad. Its waveform is ``out_div_clk`` delayed by
3.75 ns. The constraints define ``out_clk`` on the port with ``core_clk`` as
its master and the master's edges 2, 4 and 6 (``-edges {2 4 6}``), so it rises
on the first falling core clock edge, falls on the second and rises again on
the third, and no other clock is added. The flop is cleared by the core reset
(reset value 0), so ``out_clk`` stops low in reset. After the core reset ends,
``div_phase`` first rises on the next rising core clock edge, and ``out_clk``
first rises on the falling edge half a cycle after that. The clear's release
reaches the flop half a cycle after the rising edge that launches it, and the
flop takes 0 at that falling edge whether the release has arrived or not,
since ``div_phase`` is still 0 there. The flop's data input is a half-cycle path from the
divider flop, which the Output link section budgets.

Clock gates (``clock_gate`` on ``sg13g2_slgcp_1``) sit at the root of each lane
processor, each engine and the register bank. Every synchronizer, FIFO empty
flag, wake-up detector and status counter runs on the ungated core clock, and
each gate's enable is derived from them. A closed gate therefore never hides
the event that must open it. Every SRAM clock pin is on the ungated core
clock.

Resets
------

``rst_n`` is asynchronous at its pad. The core and each link domain have their
own reset synchronizer (``reset_sync``), which asserts at once and releases on
the second rising edge of its clock. A third synchronizer (``u_cal_rst``)
samples the core reset with two flops that have no clear, so it asserts and
releases on rising core clock edges, the second to fourth after ``rst_n``
falls (``rst_n`` may take up to 7.5 ns to reach the first flop, which may then
resolve late). It resets the SPI core side, the register bank's calibration
requests and both calibration arbiters synchronously, through their D
logic. The registers that drive the calibration SRAM pins, and those that
decide a write and give its address and data, therefore change only on
paths that the timer times, and none has an asynchronous clear. In test
mode ``rst_n`` passes straight through, as in the other synchronizers, so the
two flops can shift in the scan chains without resetting anything.

A calibration write whose SPI transfer has ended either completes, with the
word and address that the host sent, or never starts, and no other word can
change. If ``rst_n`` falls at the last rising ``spi_sclk`` edge of a write, the
held words can be loaded torn, and the request toggle can look new to the
core. The core takes a new toggle through two synchronizer flops and copies
the held words on the third rising edge, the register bank takes the request
on the fourth and the arbiter's SRAM request registers on the fifth at the
earliest, by which time ``u_cal_rst`` holds all three stages in reset. The
torn write is lost.

.. list-table:: Reset structure
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Cleared by
   * - core (``u_core_rst``)
     - ``rst_n``, released by the core clock
   * - SPI core side, calibration requests of the register bank, both
       calibration arbiters (``u_cal_rst``)
     - the core reset, asserted and released by the core clock
   * - link domain ``l`` (``u_lnk_rst0`` to ``u_lnk_rst3``)
     - ``rst_n`` or ``lane_reset[l]``, released by ``lnk<l>_clk``
   * - lane processor ``l``
     - the core reset or ``lane_reset[l]``
   * - SPI shift logic
     - ``rst_n`` low or ``spi_cs_n`` high, released by ``spi_cs_n`` falling
   * - SPI toggles
     - ``rst_n`` alone
   * - SPI held words
     - nothing, loaded at the end of each transfer

``lane_reset[l]`` comes from a dispatcher flop, so its release is synchronous
to the core clock. The release of the SPI shift logic by ``spi_cs_n`` is timed as
a recovery check against the first rising edge of ``spi_sclk``. ``spi_cs_n`` must
be high while ``rst_n`` is released.

Only the calibration path needs clock edges to clear. Its reset asserts by
the fourth core clock edge after ``rst_n`` falls and acts on the fifth, well
inside the 60 ns minimum (eight core cycles). Every other clear is asynchronous, and the FIFO
storage is never read before it is written. The SPI held words have no clear,
because ``rst_n`` falling while the core copies them could hand it a torn
calibration address. The core copies them only behind a new toggle. The
minimum lengths given in the interface specification, section Resets,
follow from what each reset must cover:

- ``rst_n`` low for 60 ns (three link clock periods) covers the pad, the
  reset tree and the flops' minimum clear pulse (a few nanoseconds, an
  estimate) with a wide margin. No handshake needs a clock edge while in
  reset, so stopped link clocks do not lengthen it.
- A lane reset of at least 16 core cycles (120 ns) outlasts every
  calibration read that the lane can still have in flight when it is reset.
  It is also six link clock periods, and the link side's synchronizer asserts
  at once and releases on two link edges, so a lane that is disabled and
  enabled again restarts both sides of its FIFO from the same empty state.
- ``spi_cs_n`` high for 200 ns between transfers is two SPI periods. The
  shift logic needs only the flops' clear pulse, and the core takes a write
  within about six core cycles (45 ns), so the figure keeps a margin of more
  than four.

Test
----

The design has full scan with six chains. In test mode every functional clock
is replaced by ``core_clk`` through a clock mux per domain (``u_lnk_clkmux0`` to
``u_lnk_clkmux3``, ``u_spi_clkmux``, ``u_out_clkmux``), and the ``out_clk`` pad
takes ``core_clk`` through ``u_fwd_clkmux``. The reset synchronizers
pass ``rst_n`` straight through, and ``scan_en`` opens every clock gate. Every
asynchronous clear comes from ``rst_n`` alone in test mode, so ``spi_cs_n`` and
the lane resets are gated by ``test_mode`` ahead of the bypass. Otherwise an
idle ``spi_cs_n`` would hold the SPI flops clear and the shift would fail.

Chain ``i`` enters on ``lnk0_data[i]`` (chain 5 on ``lnk1_data[0]``) and leaves
on ``out_data[i]``. In the RTL each chain ends at a kept buffer
(``u_scan_tail_<i>``, ``sg13g2_buf_1``) whose input is tied low, and the scan
stitcher connects that input to the chain's last flop. In test mode a mux
ahead of the output register of ``out_data[i]`` takes that buffer instead of
the symbol, so nothing stands between the register and its pad. The register
runs on the falling edge and shows the chain's last bit half a cycle later. It
is not counted as a chain flop.

Flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement. Every register of the function is in a
chain, the eleven registers of the context restart included, except the six
output registers and the forwarded clock flop. Those seven sit between a chain
end or the divider and their own pad, and in test mode ``u_fwd_clkmux`` passes
``core_clk`` to the ``out_clk`` pad, so the forwarded clock flop is observed
only in functional operation. Release 1.0 had six chains of 992 or 993 flops
with 13 lockup latches. Revision 2 adds the restart registers, so the chains
hold about 995 flops each, and the interface specification gives the lengths
as built. The chain rules are:

- Each chain starts on the falling-edge capture flop of its own scan-in pin
  (``u_core.u_linkN.low_bits[i]``). The scan path from the pin then repeats
  that flop's functional path in the same link clock and keeps the link input
  budget.
- The other falling-edge flops follow at the head of a chain, so that no
  rising-edge flop launches into a falling one.
- A change of clock domain between two flops of one edge has a lockup latch
  (``sg13g2_dllrq_1``, reset tied high) on the launching flop's clock pin. It
  is open while that pin is low, so it holds the bit across the launching
  edge and gives the next domain half a cycle against skew.
- A falling-edge flop followed by a rising one needs no latch, whatever their
  domains, because the change of edge already leaves half a cycle for setup
  and for hold. A latch that opened on the launching edge would pass the bit
  at once, and the timer would book the path as borrowing time at zero slack.
- No chain ends on the first stage of a synchronizer.

The kit's scan flops check their SCD pins whatever SCE holds, so the scan
paths also appear in functional timing. The functional constraints time them
with no false path, and the chain heads and lockup latches keep them within
the link input budget and the 7.5 ns bound on crossings.

The ``func`` mode holds ``test_mode`` and ``scan_en`` at 0 by case analysis. The
``shift`` mode holds ``test_mode`` and ``rst_n`` at 1 and times shifting at 25 MHz.
In capture (``test_mode`` = 1, ``scan_en`` = 0) one ``core_clk`` edge clocks the
link, SPI and core flops together, so paths between those domains exist only
in test mode. The constraints of the shift mode therefore leave ``scan_en``
free. Shift and capture paths between all domains are then timed at 25 MHz
with ``test_mode`` at 1, and their hold is repaired after the clock tree.


Sizes and budgets
=================

Every timing figure here is at the slow corner (1.08 V, 125 C) with 5% OCV,
0.2 ns setup and 0.05 ns hold uncertainty. Hold is also checked at the fast
corner. Figures marked as estimates rest on assumed slews, pad and clock
tree delays or coding rates. The others come from the RTL, the first
synthesis or the placed design, which is named with each.

Lane cycle budget
-----------------

A lane must finish each event within the 341 cycles in which the next one
arrives. The two passes read one word per cycle, and each division is a
serial divider that retires one quotient bit per cycle. The dividend is at
most ``128 x 1023 = 130,944`` in magnitude, which takes 17 bits and about 20
cycles with its sign handling.

.. list-table:: Lane cycles per event (plan estimate)
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - first mean division
     - 20
   * - pass A, 128 reads and 3 cycles of read latency and accumulation
     - 131
   * - common mode division
     - 20
   * - pass B, 128 reads and about 4 cycles of pipeline
     - 132
   * - total
     - 303 of 341

The RTL takes 270 to 292 cycles per event back to back, which leaves at
least 49 cycles (14%). If processing falls behind, the second buffer absorbs
one event, and an event that finds both buffers busy overruns and is marked
with status 2.

Engine cycle budget
-------------------

With ``N`` engines, each engine receives one event in ``N``, so it has ``N x 341``
cycles for an event of up to ``8N`` clusters. At the worst-case binarization of
28 bins per cluster and one bin per clock, one engine takes 267 cycles per
event in the RTL. That is 224 bins and 43 cycles for the update of 32
contexts, the two drains, the pipeline fill and the flush. The same 43
cycles give the figures for more engines. A restart request adds one pass
of about 40 cycles to one event of each engine, 307 of 341 cycles with one
engine, so a request never costs an event.

.. list-table:: Engine cycles per event
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``NUM_ENGINES``
     - bins
     - cycles
     - budget
   * - 1
     - 224
     - 267 (RTL)
     - 341 (22% left)
   * - 2
     - 448
     - 491 (RTL, section Engine cycle budget at two engines)
     - 682 (28% left)
   * - 3
     - 672
     - 715 (estimate)
     - 1023 (30% left)

Loading the next event overlaps coding, because the dispatcher needs only an
empty input FIFO. The packer may stall the bin pipeline for a long run of
outstanding bits. The bench's workload run sustained 8.00 clusters per engine
and event over 150 events (about 390 us of traffic).

Initialization takes 256 cycles after reset. The first event can reach an
engine only after a lane has received 128 samples (341 cycles) and processed
them, so initialization never delays it.

Output link capacity
--------------------

The output link sends one 30-bit word every 75 ns, which is 10 core cycles, so
it carries 34.1 words per event period. A frame of ``k`` clusters has four
fixed words (W0, W1, W2 and CRC) and ``ceil(k/3)`` charge words. The rest is
left for payload.

.. list-table:: Payload room per event
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``NUM_ENGINES``
     - clusters per event
     - fixed and charge words
     - payload room
   * - 1
     - 8
     - 7
     - 27 words, 101 bits per cluster
   * - 2
     - 16
     - 10
     - 24 words, 45 bits per cluster
   * - 3
     - 24
     - 12
     - 22 words, 27 bits per cluster

Section Frames at 16 clusters checks the row for two engines against the
lanes' largest event.

At neutral probabilities a bin costs one bit, so 8 clusters at the worst-case
binarization take ``8 x 28 + 10 = 234`` bits, 8 words, and the frame fills 15
of the 34 word slots. With two engines it would be 458 bits and 26 slots. The
adaptive contexts code the prefix bins well below one bit each, so typical
events cost less. These coding rates are estimates. With three engines the
worst-case binarization at neutral probabilities does not fit
(``24 x 28 + 10 = 682`` bits, 23 words). If the output falls behind, the queue
fills, the framer and then the engines and dispatcher wait. The event table
then fills, and the next triggers are refused. A refused trigger still takes
its event number, and the next frame counts it in its skipped events, so
every later frame keeps its true number. A lane whose event was joined but
cannot be stored overruns and marks it with status 2. Overload is thus
reported, never hidden.

Buffer depths
-------------

.. list-table:: Buffers
   :header-rows: 1
   :widths: 22 12 66

   * - Buffer
     - Depth
     - Reason
   * - link FIFO
     - 8
     - An entry occupies the FIFO, as the write side sees it, for the write
       pointer's crossing (3 core cycles, 22.5 ns), the lane's read (at most 2
       core cycles, 15 ns) and the read pointer's crossing back (3 link cycles,
       60 ns). That is 97.5 ns, or 5 entries at one entry per 20 ns, and 3
       entries are left for the clock gate's wake-up and arbitration delays.
       Those 3 entries are the margin for the event boundary, where the lane
       stops for up to 9 core cycles (67.5 ns, the clock gate's wake-up and
       the arbitration of strip 0 included) and about 3.4 entries build up.
       The lane then drains at least one entry per 2 core cycles (15 ns)
       while the other lane of its calibration SRAM asks too, less the
       cycle of an SPI access, against one per 20 ns written, so the
       backlog clears within about 240 ns. Entry ``j`` after the start is
       freed about 150 + 15 ``j`` ns after the start is written, so with
       both lanes at 20.0 ns the write side sees at most 7 entries, or 8
       when an SPI access falls in the drain. The margin is about two core
       cycles of further delay at the boundary. The most
       that the testbench's runs reached at commit 3bef36d was 7 entries
       as the write side counts them and 6 as the read side does (run
       record Link FIFO occupancy and output overload).
   * - lane store
     - 2 x 128
     - one event written while the previous one is processed
   * - lane event queue
     - 4
     - one entry per event that the dispatcher can hold open, since a lane
       record leaves the queue before its event is gathered
   * - lane record FIFO
     - 17
     - a whole record, 16 clusters and the end entry
   * - event table
     - 4
     - An event's records are ready about 341 + 64 + 292 = 697 cycles after
       it opens, by which time two later events have opened. Three entries
       are in use in steady state, and the fourth absorbs about one event
       period of engine or output delay.
   * - engine input FIFO
     - ``8N + 1``, 9
     - one event's clusters and its end marker, since the dispatcher loads
       only into an empty FIFO
   * - engine output FIFO
     - ``4N``, 4
     - coded words waiting for the framer (the derivative takes ``8N``, 16
       words, section Output FIFO depth)
   * - framer descriptor FIFO
     - ``N + 1``, 2
     - up to ``N`` events being coded and one frame being written. A full
       FIFO only holds the dispatcher, which then waits with its descriptor.
   * - output queue
     - 256
     - two of the largest frames for any ``NUM_ENGINES``, within the framer's
       limit of 253 words, and five with one engine

The largest frame carries ``8N`` clusters at 28 bins and 5 bits per bin, plus
the flush.

.. list-table:: Largest frame
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``NUM_ENGINES``
     - payload bits
     - payload words
     - frame words
     - two frames
   * - 1
     - 1,130
     - 38
     - 45
     - 90
   * - 2
     - 2,250
     - 75
     - 85
     - 170
   * - 3
     - 3,370
     - 113
     - 125
     - 250

The frame length field is 8 bits, and 125 words fit it.

Range loop
----------

The range update closes in one cycle, register to register, inside one
placement cluster. With scan flops (clock-to-Q 0.45 ns, setup 0.33 ns, both
estimates from the flop's Liberty at typical slews), the logic ``t`` must meet

::

   1.05 x (0.45 + t) + 0.33 + 0.2 <= 7.5
   t <= 6.19 ns

The derate on the last clock buffers, which launch and capture do not share,
takes about another 0.1 ns, so about 6.1 ns of logic fits. A loop of
6.6 ns would fail by 0.43 ns. The probability enters the loop from a
register. On the placed design, with an ideal clock, the loop's worst path
runs from ``range_q[6]`` to ``low_q[9]`` and arrives at 5.77 ns with 1.17 ns of
slack.

SRAM timing
-----------

Read data is registered at once beside the macro, and the macro's clock pin
is clocked early by its internal delay (see Clock tree). Clock to DOUT is read
from the slow Liberty at 0.19 ns clock slew and 10 fF. The capture flop has
7.5 ns, less its setup (0.33 ns) and the uncertainty (0.2 ns).

.. list-table:: Read path
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - Port
     - Clock to DOUT
     - with 5% OCV
     - internal delay
     - left for the wire
     - at the skew edge
   * - single-port
     - 5.22
     - 5.48
     - 0.80
     - 2.30
     - 1.70
   * - two-port B (read)
     - 5.34
     - 5.61
     - 0.80
     - 2.16
     - 1.56
   * - two-port A (context reads by SPI)
     - 5.34
     - 5.61
     - 0.84
     - 2.20
     - 1.60

All figures are in ns. "Left for the wire" is ``7.5 - 0.53 - (DOUT with OCV -
internal delay)``, and the last column takes off the full 0.6 ns skew window.
We keep each read-data flop within a short wire of its DOUT pin to stay inside
that figure.

The address and data pins need the data stable in a window that starts 0.68
to 0.83 ns and ends 0.88 to 1.01 ns after the macro's clock pin. Because the
pin is clocked earlier by its internal delay, hold relative to the launching
register is only 0.07 to 0.17 ns, which the flop's clock-to-Q covers, so few
hold buffers are needed. Setup at these pins leaves about 6.7 ns for logic and
wire.

The control pins (WEN, MEN, REN) sample near the pin's edge, in a window from
0.36 ns before to 0.49 ns after it. With the pin clocked 0.80 to 0.84 ns early,
they must settle about 1.2 ns before the register edge, which leaves about
5.5 ns after clock-to-Q and uncertainty. REN passes through one AND gate in
the wrapper, so its flop must sit near the macro.

At the fast corner the windows shrink (the address window's middle is about
0.29 ns), and the tree's early tap shrinks with it, so hold still needs only
the clock-to-Q. This is an estimate that the placed timing at the fast corner
checks.

Link inputs
-----------

The link data are valid 3.5 ns before and after each forwarded edge at the
pins. The constraints set an input delay of 6.5 ns maximum and 3.5 ns minimum
on both edges of ``lnkN_clk``. At a capture flop beside the pad, the link clock
arrives later than the data by ``dc = clock insertion - data path``, and

::

   setup: dc >= -3.5 + setup (0.33) + uncertainty (0.2)      dc >= -2.97 ns
   hold:  dc <= 3.5 - hold (about 0.05) - uncertainty (0.05)  dc <= 3.40 ns

The input pads add about 0.15 to 0.37 ns on both paths. A link clock tree of
about 1 ns at the capture flops (estimate) puts ``dc`` near 1 ns, with about 4 ns
of setup and 2.4 ns of hold margin. The capture flops therefore sit in the
band beside their pads, and the link clock is buffered locally from its pad.
The low half, captured on the falling edge, reaches the rising-edge flops that
assemble the sample with half a period (10 ns) to spare.

Output link
-----------

The receiver needs 6.0 ns of setup and 2.0 ns of hold about the rising edge of
``out_clk``, and the divided period is 15 ns, so 7 ns of the window are left
for the chip. Data and clock both pass through an ``sg13g2_IOPadOut30mA`` into
10 pF, about 4.1 ns rising and 3.9 ns falling at the slow corner, so the two
pad delays largely cancel.

Release 1.0 forwarded ``out_div_clk`` itself. Its data left the output
register on the falling edge, 7.5 ns before the next rising edge of
``out_clk``, which gave +0.068 ns of setup and +5.22 ns or more of hold at sign-off.
Revision 2 forwards the clock from the flop ``u_divider.fwd_phase`` on the
falling edge of ``core_clk``, 3.75 ns after the divider's edge. The data still
leave on the falling edge of ``out_div_clk``, in the same core cycles as
before, but now 11.25 ns before the rising edge of ``out_clk`` that samples
them and 3.75 ns after the rising edge before it. Over one divided period,
from a rising ``core_clk`` edge at 0 ns:

.. list-table:: Output link edges, ideal clocks
   :header-rows: 1
   :widths: 15 85

   * - Time (ns)
     - Event
   * - 0
     - ``core_clk`` rises, ``out_div_clk`` rises
   * - 3.75
     - ``core_clk`` falls, ``out_clk`` rises and the receiver samples
   * - 7.5
     - ``core_clk`` rises, ``out_div_clk`` falls and the output registers
       launch the next symbol
   * - 11.25
     - ``core_clk`` falls, ``out_clk`` falls
   * - 18.75
     - ``out_clk`` rises and the receiver samples the symbol launched at 7.5 ns

With arrivals counted from the ``core_clk`` edge at its port, the setup and
hold slacks at the receiver are

::

   setup = 11.25 + C - D - 6.0 - 0.2       hold = 3.75 + D - C - 2.0 - 0.05

where ``D`` is the delay from the launching edge to the ``out_data`` pins (the
divider flop's clock, the ``out_div_clk`` network, the output register and its
pad) and ``C`` the delay from the forwarding edge to the ``out_clk`` pin (the
forwarded clock flop's clock, its clock-to-Q, ``u_fwd_clkmux`` and the pad).
Both start from one branch of the core clock tree (see Clock tree), so
common-path credit covers the tree above the branch. The plan took ``D`` and
``C`` from the arrivals of the 1.0 layout (see below), with the late derate
on the late path and the early derate on the early one:

.. list-table:: Output link budget from the 1.0 arrivals (estimate, ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``D``, launching edge to ``out_data`` pin (late)
     - 10.8
     - 6.8
     - 4.7
   * - ``C``, forwarding edge to ``out_clk`` pin (late)
     - 8.7
     - 5.4
     - 3.8
   * - common path credit, tree above the shared leaf
     - 0.3
     - 0.2
     - 0.1
   * - receiver setup slack
     - 2.5
     - 3.4
     - 4.0
   * - receiver hold slack
     - 3.1
     - 2.6
     - 2.3

The first sign-off of revision 2 gave the reverse: +3.85 ns of setup and
+1.27 ns of hold at the slow corner, +4.54 and +1.26 ns at the fast one (run
record Output link of revision 2). Two things had moved. With the divider
beside the pad, the ``out_div_clk`` network is short, about 0.9 ns from the
divider flop's clock to the output registers' clocks against 2.56 ns in 1.0,
so ``D`` lost about 1.6 ns. And the clock pad passes the falling edge of
``core_clk`` about 0.7 ns later than the rising one at the slow corner, which
``C`` takes and ``D`` does not.

The clock tree stage therefore evens the two margins out. After the tree it
reads the receiver's setup and hold at the slow corner and puts delay cells
(``sg13g2_dlygate4sd3_1``, about 0.6 ns each there) between the kept buffer of
``out_div_clk`` and the functional input of ``u_out_clkmux``, one at a time,
while the smaller margin grows. The cells are on the functional input only,
so the scan shift paths through the mux's test input keep their timing. The
forwarded clock flop also sits higher in the tree than the divider (see
Clock tree), which takes about 0.6 ns off ``C``. The aim is at least 1.0 ns
of setup and of hold at every corner in flat sign-off timing, and the timing
models of the hand-off must meet the link too. They carry no common-path
credit, which costs up to 0.6 ns at the slow corner. Hold is the smaller
margin at the fast corner, because delays shrink there and the two margins
are evened out at the slow one. The figures as built are in the integration
notes, section Output link of revision 2.

The forwarded clock flop takes ``div_phase`` half a core cycle after the
divider launches it, a half-cycle path of 3.75 ns in functional mode and 20 ns
in shift::

   3.75 - clock-to-Q (0.45) - divider network up to the flop (at most 2.0)
        - setup (0.15) - uncertainty (0.2)                        at least 0.95 ns

The divider network from the divider flop to the kept buffer had 1.73 ns at
the slow corner in 1.0 (7 tree buffers), so the forwarded clock flop stands
beside the divider flop and must take its input ahead of that network's
longest branch. The flow places both, the kept buffer, both clock muxes, the
delay cells and the repeaters of the forwarded clock beside the ``out_clk`` pad, which stands
among the ``out_data`` pads, and each output register beside its own pad.
Hold on the half-cycle path has a whole half cycle of margin. No
quarter-cycle path exists, since every ``out_div_clk`` and ``out_clk`` edge falls
on a core clock edge.

The pad's Liberty limits (2.6 pF, 1.2 ns) lie below the 10 pF board load
although its tables reach 30 pF, so sign-off holds the outside pins to the
tables' range.

The ``out_div_clk`` network is buffered like any other clock. The clock tree
stage treats every net from the divider flop to the output registers as part
of that clock and builds a tree on each, and it clocks the divider flop
itself from a leaf of the core clock tree (see Clock tree). The net from the
forwarded clock flop to the ``out_clk`` pad is not a tree. It holds
``u_fwd_clkmux`` and the repeaters that repair gives it. The 1.0 layout
(commit 6adb454, which releases 1.0 and 1.1 carry unchanged) had this
``out_div_clk`` network:

.. list-table:: ``out_div_clk`` network of release 1.0
   :header-rows: 1
   :widths: 34 66

   * - Segment
     - Cells
   * - divider flop to the kept buffer
     - 7 tree buffers (six ``sg13g2_buf_16``, one ``sg13g2_buf_4``) around
       the toggle inverter (``sg13g2_inv_1``) and the repair inverter
       (``sg13g2_inv_8``), with three side buffers from these trees to the
       serializer's phase logic and to one scan data pin
   * - kept buffer to the mux
     - ``u_divider/u_out_div_buf`` (``sg13g2_buf_4``), then
       ``u_out_clkmux`` (``sg13g2_mux2_1``)
   * - mux to the ``out_clk`` pad
     - 2 tree buffers (``sg13g2_buf_16``, ``sg13g2_buf_8``)
   * - mux to the six output registers
     - 2 tree buffers (``sg13g2_buf_16``) to the falling-edge inverter
       (``sg13g2_inv_8``), one ``sg13g2_buf_16`` with a fanout of 6, then one
       leaf buffer per register (five ``sg13g2_buf_8``, one ``sg13g2_buf_16``)

Its arrivals below are late arrivals with 5% OCV from the sign-off timing
reports of the release run of commit a6a832d, counted from the ``core_clk``
edge at the port. The output registers count from the falling edge of
``out_div_clk``, half a divided period after its rising edge. They are the
source of the estimate above.

.. list-table:: ``out_div_clk`` arrivals of release 1.0 in ns
   :header-rows: 1
   :widths: 46 18 18 18

   * - Pin
     - Slow
     - Typical
     - Fast
   * - divider flop clock pin
     - 3.416
     - 2.170
     - 1.466
   * - kept buffer output, where ``out_div_clk`` is defined
     - 5.150
     - 3.265
     - 2.204
   * - ``out_clk`` port, through the pad into 10 pF
     - 9.982
     - 6.247
     - 4.328
   * - output register clock pins, from the falling edge
     - 5.98
     - 3.81
     - 2.56

The arrivals of revision 2 as built are in the integration notes, section
Output link.

SPI
---

The host changes ``spi_mosi`` and ``spi_cs_n`` up to 40 ns after a falling edge of
``spi_sclk`` and samples ``spi_miso`` with a setup of 35 ns before its rising
edge, on a 100 ns period.

::

   mosi setup: 50 - 40 - input pad (0.4) + clock insertion (about 1.5)
               - setup (0.3) - uncertainty (0.2)                 about 10.6 ns
   miso:       50 - 35 - clock pad and tree (about 1.9) - clock-to-Q (0.45)
               - output pad into 10 pF (about 4.3 with OCV)        about 8.3 ns

A read must be answered before the falling edge ahead of data bit 31. The
request leaves at address bit 40, and the acknowledge must pass the two
synchronizer flops on rising ``spi_sclk`` edges, so it must arrive within seven
SPI periods (700 ns at 10 MHz). The core needs about 13 core cycles (100 ns)
for the request's crossing, the register bank, the calibration arbiter's
worst wait, the SRAM read and the acknowledge, which leaves about 600 ns.
A context read of an idle engine takes a similar time.

Scan shift
----------

Shift runs at 25 MHz (40 ns). Inputs change 5 to 15 ns after the rising edge
of ``core_clk`` at the pins, and outputs are sampled 10 ns before the next
rising edge, at 30 ns, with 10 pF loads. The output register launches on the
falling edge at 20 ns. In test mode the mux passes ``core_clk`` to the output
network, and ``u_fwd_clkmux`` passes it to the ``out_clk`` pad, so revision 2
changes nothing on these paths. In the 1.0 release run the clock reached the
output registers 3.84 ns after the falling edge at the slow corner, through
the core clock tree, the mux and the output network's buffers. With 0.33 ns
of clock-to-Q and 4.33 ns through the 30 mA pad, the output settles at
28.64 ns, and sign-off left 1.16 ns of setup slack after the 0.2 ns
uncertainty. A scan input changes by 15 ns and is taken by its falling-edge
capture flop at 20 ns plus the link clock's insertion, so about 4 ns remain
after the input pad and the flop's setup (estimate). A chain of about 995
flops loads in as many shift cycles, about 40 us.


Floorplan
=========

Die and core
------------

This section gives the outline of the chip with one engine. The derivative's
is derived in section Floorplan at two engines.

The core was sized so that standard cells and macros fill 56% of it at the
floorplan, counting every flop at the size of its scan equivalent, because
the scan swap comes after the floorplan. The outline was fixed at RTL freeze
from the netlist of that time, and the floorplan script now takes the die
and core box from its settings and checks them against the pad row and the
site grid.

.. list-table:: Macro area with one engine
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 6
     - 577,600
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 2
     - 98,977
   * - total
     -
     - 8
     - 676,577

The placed netlist has 586,726 um2 of standard cells with its 5,910 flops at
scan size, so

::

   core = sqrt((586,726 + 676,577) / 0.56) = sqrt(2,255,898) = 1,502 um

On the site grid (0.48 um sites and 3.78 um rows) the core is 1,501.92 x
1,500.66 um, which the cells and macros of that netlist filled to 56.05%.
The changes after the freeze for the review of the one-engine design (the
split drop counts, refused events and the context restart) add 6,296 um2 of
cells, so the netlist of commit 6adb454 fills the same core to 56.33%,
within the 0.5 points that the utilization check allows.

Outside the core each side has 56 um for the power ring and its clearance,
the 180 um pad row, a 70 um bond pad and a 70 um seal-ring margin. The core
alone would then need

::

   die = 1,501.92 + 2 x (56 + 180 + 70 + 70) = 2,253.92 um

The pads need less. Each pad cell is 80 x 180 um, and a corner cell is 180 x
180 um. The west and south edges carry 18 pads each, with at least 5 um
before, between and after them (signal pads need no filler between them, and
a supply pad gets one in its gap), so

::

   die = 18 x 80 + 19 x 5 + 2 x (70 + 70 + 180) = 2,175 um

The die is therefore 2,254 um square and core-limited, as the requirements
ask. The core sits in its middle with 56 um to the pad row on each side.

Pads
----

The pad row of each edge is 1,614 um long. The west, south and east pads are
spread evenly along it (about 90 um apart on the 18-pad edges), and the north
pads sit at the smallest pitch (85 um) around the clock pad. That pad stands
over the clock trunk column (see Macro placement) with its centre at
x = 1,270 um, 143 um east of the die's centre line.

.. list-table:: Pads by edge
   :header-rows: 1
   :widths: 12 58 15 15

   * - Edge
     - Order
     - Pads
     - Leads
   * - west, from south
     - link 1, link 0, VSS, VDD, IOVSS, IOVDD
     - 14 + 4 supply
     - 16
   * - south, from west
     - IOVDD, link 2, VDD, VSS, link 3, IOVSS
     - 14 + 4 supply
     - 16
   * - east, from south
     - ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``, ``out_data[0]`` to
       ``out_data[2]``, ``out_clk``, ``out_data[3]`` to ``out_data[5]``, VSS,
       VDD, IOVSS, IOVDD
     - 11 + 4 supply
     - 13
   * - north, from west
     - IOVDD, VDD, ``test_mode``, ``core_clk``, ``rst_n``, ``scan_en``, VSS,
       IOVSS
     - 4 + 4 supply
     - 6

The seven pads of a link go data 0 to 2, clock, frame, data 3 and 4, so the
forwarded clock sits in the middle of its data. The 64-lead QFN has 16 leads
a side, so the core VSS and IOVSS pads of every edge are down-bonded to the
exposed paddle. The pad list with cells and instance names is in the
interface specification, section Ports and pads.

Macro placement
---------------

A band of standard cells at least 80 um deep stays free of macros along the
core edge in front of every signal pad group: links 0 and 1 on the west,
links 2 and 3 on the south, and the output link and SPI on the east. With a
macro's 40 um halo, no macro comes within 120 um of those edges. The band
holds the link capture flops and FIFO write sides, the output registers and
the SPI shift logic, so no signal pad faces a macro.

Two two-port macros side by side take 1,406 um, and with a band and two halos
they would need 1,566 um, more than the core. The lane stores are therefore
placed in two columns, 120 um in from the west and the east edge, and the
macros form rows from south to north:

- L2 in the east column, the lane 2 and 3 logic band, then L3 with CAL1 west
  of it.
- A back-to-back channel between the two lane pairs.
- L1 in the west column, the lane 0 and 1 logic band, then L0 in the west
  column with CAL0 against the east band.
- The output band (serializer, SPI and registers), then OUTQ in the west
  column.
- The engine band (engine, dispatcher and framer), then the engine memory,
  flush with the north-west corner of the core.

Each memory faces its logic band with its pin edge. The channel and every
band are at least two halos (80 um) high, and the bands share the rest of the
core height in proportion to the cell area of the units that work in them.
With the placed netlist each lane band is 131.9 um high, the output band
92.9 um and the engine band 122.2 um.

The engine memory is the only macro at the core edge. The north edge needs no
band, and on the west edge the memory and its halo face only the four supply
pads at the north end.

The clock trunk needs a column free of macros and halos from the core's north
edge down to its middle (see Clock tree). The west column spans x = 495.84 to
1,198.67 um and the east column 1,054.93 to 1,757.76 um, so the two overlap by
144 um and no column is free over the whole core height. Above the middle of
the core, however, every memory but CAL0 stands in the west column or further
west, and CAL0 stands against the east band. The column between their halos
is then

::

   1,501.92 - 2 x 120 - 702.83 - 416.64 - 2 x 40 = 62.45 um

wide, from x = 1,238.67 to 1,301.12 um. It is kept for the trunk, whose own
rule asks for at least 40 um. OUTQ thus sits in the west column, about 700 um
from the output pads. Its read data are registered beside its pins, and the
serializer has the whole output band to reach the east edge.

::

                 north: iovdd vdd test_mode core_clk rst_n scan_en vss iovss
        +------------------------------------------------------------------+
        |[ENG0 R0, pins down            ]       |                          |
        |                                       | trunk                    |
        |   engine, dispatcher, framer          |                          |
        |     [OUTQ R0, pins down           ]   |                          |
        |   serializer, SPI, registers          |                          |
        |     [L0 R0, pins down             ]   |  [CAL0 R0, pins down]    |
    west|       lanes 0 and 1 logic             v                          |east
        |     [L1 MX, pins up               ]                              |
        |                    back-to-back channel                          |
        |        [CAL1 R0, pins down]  [L3 R0, pins down             ]     |
        |       lanes 2 and 3 logic                                        |
        |                              [L2 MX, pins up               ]     |
        |   band: link 2 and 3 capture                                     |
        +------------------------------------------------------------------+
                             south: links 2 and 3

Macros stay unrotated (R0 or MX), with their pin edge facing their logic and
halos of at least 40 um. The floorplan is a script that finds macros and pads
by query. It is judged at placement and global route, and a CI check holds
the placed design to the utilization, bands, halos, trunk column, pin sides,
orientations and routing layers given here.

Power grid
----------

The grid has Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4
supply pins (VDD, VDDARRAY and VSS), and TopMetal1 straps. A ring on TopMetal1
and TopMetal2 is fed by the four core supply pads. Signals route on Metal1 to
Metal5. Static IR drop must stay within 3% on each rail with the pads as the
only sources.

The ring has two rails on each side, VSS inside and VDD outside, each 10 um
wide. The inner rails stand 7 um from the core and the outer rails 5 um
beyond them. The kit asks for 5 um beside a TopMetal2 line wider than 5 um
over a run of more than 50 um (TM2.bR), which the rails meet and so do the
feeds, 3.33 to 20 um wide, that the grid generator draws from the ring out
over the pads. The generator knows only the 2 um space of the technology
LEF, so only the check holds its feeds to the rule. At this ring place the
VDD and VSS feeds of the first west pad stand 5.04 um apart, and those of
the first east pad of the chip with one engine as well. The kit's deck does
not mark two wide lines that break the rule, so sign-off runs a rule of the
project's own for it (``rules/topmetal2.drc``).

Decoupling
----------

Release 1.0 had no decoupling cells. The static drop is small (0.22% on VDD),
but the grid is fed only at four pads through bond wires, and each core clock
edge draws a burst of charge that the package cannot deliver within the edge.
The 1.0 power figure of 28.9 mW at the typical corner, of which about 11 mW is
in the pads, leaves about 18 mW in the core. At 1.2 V and 133.3 MHz that is a
switched capacitance of

::

   C_sw = 18 mW / (1.2 V ^ 2 x 133.3 MHz) = 94 pF per cycle

We aim for decoupling of at least ten times that, 1 nF between VDD and VSS.
A whole cycle's charge (113 pC) drawn from 1 nF alone would drop the rail by
0.11 V, and the logic that does not switch, the SRAM arrays and the pads share
the load, so the real droop is well below that. The figure is for the single
core supply. VDD and VSS carry the same decoupling, since every decap cell
sits between them.

The kit has two decap cells, ``sg13g2_decap_8`` (3.36 x 3.78 um) and
``sg13g2_decap_4`` (1.92 x 3.78 um), both MOS gates of 1 um length. Their gate
areas in the kit's netlist are 2.84 and 1.42 um2. The flow counts each cell at
its capacitance from a simulation of the kit's model at 1.2 V and 25 C, and the
integration notes give those values with the totals as built.

The decaps are placed after the last timing repair and before detailed
routing, so that the router sees their Metal1 and IHP's Metal1 spacing rule
(M1.b) stays clean. Sign-off's DRC checks that rule on the GDS. They go in
this order, each step into the gaps that the earlier ones left:

1. the two rows along each SRAM's pin edge, just outside its halo, where the
   macro's own supply pins and the register rows of its logic band draw
   current on the same edge,
2. the rows within 20 um of the clock trunk column, its buffers and its first
   tree buffers, which switch on every edge with the largest drivers in the
   chip,
3. the engine band (coder engine, dispatcher and framer), which has the
   highest cell density and activity of the core,
4. every remaining gap of four sites or more, across the whole core.

Gaps under four sites take plain fill cells, also before detailed routing.
Decap and fill cells are physical cells with no function. They are left out
of the utilization figure, and the integration notes say so wherever that
figure is given. The flow reports the decap count and capacitance of each
step and the total per rail.

The core has less room than the aim asks. Every gap of four sites or more
takes a decap, and the release layout holds 38,445 of them with 936 pF
between VDD and VSS, 6% under 1 nF. A whole cycle's charge drawn from that
alone would drop the rail by 0.12 V. More would need a larger core, which the
outline fixed at RTL freeze does not allow, so the shortfall is accepted and
listed as open in the README.

Spare cells
-----------

A later fix should need only a few metal masks, not a full mask set. The core
therefore holds spare cells from global placement on, which a metal-only ECO
rewires. They are not part of the function and have no path to a port or a
register.

Spares come in groups, one at each point of a grid with a 200 um pitch over
the core, starting 100 um in from its lower left corner. A point inside a
macro or its halo takes no group, and the flow puts each group into the
nearest free rows of its point. Each group holds one of each:

.. list-table:: Spare group
   :header-rows: 1
   :widths: 32 28 40

   * - Cell
     - Suffix
     - Tie-off
   * - ``sg13g2_nand2_2``
     - ``nand2``
     - inputs low
   * - ``sg13g2_nor2_2``
     - ``nor2``
     - inputs low
   * - ``sg13g2_inv_4``
     - ``inv``
     - input low
   * - ``sg13g2_buf_4``
     - ``buf``
     - input low
   * - ``sg13g2_mux2_2``
     - ``mux2``
     - inputs and select low
   * - ``sg13g2_a21o_2``
     - ``a21o``
     - inputs low
   * - ``sg13g2_sdfrbp_1``
     - ``flop``
     - D, SCD and SCE low, RESET_B high, clock on ``core_clk``
   * - ``sg13g2_tielo`` (two), ``sg13g2_tiehi``
     - ``tielo0``, ``tielo1``, ``tiehi``
     - the group's own tie cells

Every spare is named ``spare_<column>_<row>_<suffix>``, with the grid column
and row counted from the lower left, so ``get_cells spare_*`` finds them all and
an ECO can pick the group nearest its change. The inputs are tied through the
group's tie cells, never straight to a rail. A group has fifteen inputs tied
low and one tied high, and the kit's fanout limit of 8 holds for a tie cell
too, so ``tielo0`` drives the eight inputs of the NAND, NOR, inverter, buffer
and the mux data pins, and ``tielo1`` the mux select, the AND-OR inputs and
the flop's D, SCD and SCE. The logic spares and the tie
cells are marked dont_touch, so that repair neither removes nor resizes them.
The spare flop is a scan flop on the ungated core clock and is not marked, so
that the clock tree builder can give it a leaf like any register (the builder
stops on a dont_touch register). Its data inputs are tied, so it has no timing
path and stays out of the scan chains.

The spares are added after the scan chains are stitched, so the spare flops
stay out of them, and after the tie cells are split, so that each group keeps
its own ties. With the revision 2 floorplan 36 of the 64 grid points fall
outside the macros and halos. That gives 252 spare gates and flops (about 1%
of the function's cells) and 108 tie cells, 6,205 um2 in all. The utilization
report and the integration notes count the spares apart from the function's
cells and give the placed utilization with and without them.

Metal-only change of revision 3
-------------------------------

Revision 3 changes the reset value of LANE_ENABLE from 0xF to 0 and the ID
revision from 2 to 3 (interface specification, sections Registers and
Power-up). It goes onto the routed revision 2 layout as a metal-only ECO, so
the base layers and every cell stay where they are. The sources of revision
2 stay in ``rtl/``, and the change is a patch in ``eco/`` that the build
applies to a copy.

The RTL patch changes three things. LANE_ENABLE (``u_regs.lane_enable``)
resets to 0, the dispatcher's four lane resets (``u_dispatch.lane_reset``)
reset to 1, and the revision constant becomes 3. Without the second change
the lanes would leave reset when ``rst_n`` rises and be put back two cycles
later, once the 0 in LANE_ENABLE had reached the effective mask.

Every flop of the kit has an asynchronous clear and none has a set. The
revision 2 netlist therefore keeps each register that resets to 1 in a
scan flop with a clear (``sg13g2_sdfrbpq_1``) that holds its complement,
behind inverters. Changing a register's reset value means changing which
polarity its flop holds. We do that with two spare inverters for each flop,
one between the Q pin and the old Q net and one between the old D logic and
the D pin, so that the flop holds the other polarity and every load still
sees the same value. The scan data pin of the next flop in the chain moves
to the new Q net, also where repair had put buffers on that hop (lane resets
0 and 2), so the chain shifts the flop's own value as before and no chain
holds an inversion. The ID revision bit that changes (bit 8 of the read data
register ``u_regs.rdata``) takes a spare AND-OR gate: the old D logic goes
to its OR input, and its AND inputs take the register read strobe and the
ID address decode, which the revision 2 netlist already has for bit 9.

.. list-table:: Cells of the revision 3 change
   :header-rows: 1
   :widths: 40 20 40

   * - Register
     - Flops
     - Spares
   * - lane resets [3:0]
     - 4, true to complement
     - 8 inverting
   * - LANE_ENABLE [3:0]
     - 4, complement to true
     - 8 inverting
   * - read data bit 8
     - none
     - 1 AND-OR (``a21o``)

A spare inverter is an ``inv`` of a group, or a gate of the group wired as
one: the ``nor2`` with its B input left on its tie-low, the ``nand2`` with B
moved to the group's tie-high, or the ``mux2`` with the input on S, A1 left
low and A0 moved to the tie-high. The stage takes, for each cell it needs,
the free spare of that kind nearest to the pins it will join. The lane
resets go first, because each drives a reset tree of several hundred flops
and the Q inverter delays it, and each takes its Q inverter before its D
inverter. Lane resets 0, 2 and 3 then use groups (4,3) and (4,4) beside the
register bank, lane reset 1 the group (3,1) beside it, and the lane enables
and the read data bit the rest of (4,3) and (4,4), then (4,5) and (5,3).
The mean distance from a spare to the pins it joins runs from 44 to 137 um
for the lane resets and up to 346 um for LANE_ENABLE bit 3. The used spares
lose their dont_touch and their tie connections, and unused spares keep
both. No cell is added, removed, moved or resized, and the filler and decap
cells stay as they are.

The changed nets route on Metal1 to Metal3 only, and every other net is
held as it is, so that Via3 and every layer above stay as in revision 2, and
so do the base layers. The held wires become fixed special wires in a
scratch copy of the layout, the router routes the changed nets around them,
and the new wires are spliced back into the released DEF. Some changed nets
already have wire on Metal4 or above in revision 2. A net whose pins only
leave (the tie net of group (5,3), and the buffered hop of lane reset 2 to
its next scan flop) loses the wire to those pins back to its junction, and
where that wire climbs to a held layer, only the vias and wire below the
last held via go, the metal just under it stays as a dead end and is
lengthened to its minimum area where needed. A net that also gains a pin
(the Q nets of LANE_ENABLE bits 0 and 3, which reach a far inverter through
Metal4) keeps its old wire, and the new pin is routed in a pass of its own
to the nearest pin on that wire.

The extra inverter in each D path adds delay, which helps hold and costs
setup, and the one in each Q path delays every load of the register. For
the lane resets those loads are the reset trees of the lane logic and the
link reset synchronizers, so the recovery and removal checks of those trees
are the paths to watch, next to the register bank's decode. None of these
paths touches the range loop or an SRAM, and the run record of the change
gives their slack at both corners before and after.

The synthesis of the patched RTL names a flipped register after its new
reset value (``lane_enable[0]$_DFFE_PN0P_``), while the ECO keeps the
released instance and its name. The ECO netlist must be proved equal to
that synthesis register by register, so the copy that is proved takes the
patched names of those eight registers, and nothing else of it changes.
``make scan-polarity`` traces every hop of every chain in the netlist to the
previous flop and fails on any inversion, which a flush misses when
inversions pair up. A per-layer comparison of the revision 2 and revision 3
GDS lists the layers that differ for the mask order. Metal1 to Metal3 and
Via1 and Via2, with their fill, are expected to differ, and nothing else.


Revision 4
----------

Revision 4 mends three faults of revisions 0 to 3 and reads 4 in the ID
revision field. Ports, pads, registers and frames stay as they were.

- The lanes of one calibration SRAM alternate only when both ask, and a lane
  takes its next sample in the cycle its request is granted (section
  Calibration arbiter). Before, the preference moved on every grant, and a
  lane asked at most every other cycle. A lane that lost one collision then
  lost every later one while its partner asked every third cycle, which a
  partner link at 22 ns does, and it read one word per 22.5 ns against a
  20 ns link, so its link FIFO overflowed in every event. At equal rates the
  same pattern came and went with the two links' phase.
- An overrun raises the lane's overrun pulse alone, and the register bank
  counts one error per lane and cycle, so FRAME_ERRORS rises by 1 for an
  overrun, as for every other error. It rose by 2.
- The SPI access path and the calibration write path are reset synchronously
  by a reset of their own, SPI goes first at the calibration arbiters, and the
  SPI held words have no clear (section Resets). The arbiters' SRAM request
  registers were cleared by the core reset, which asserts at any time, and
  drove the SRAM pins directly, so a clear could reach A_WEN, A_MEN and A_ADDR
  inside their setup and hold window and write a word at a partly cleared
  address.

The change is a patch in ``eco/`` beside those of revision 3, and the build
applies every patch in order to a copy in ``build/src``. Both chips are laid
out again from it, the chip with one engine in the outline of release 2.0 as
release 2.2, and the derivative in the outline of release 3.1 as release 3.2.
Releases 2.3 and 3.3 lay both out once more, with the ring of section Power
grid. The metal-only ECO of revision 3 is therefore no longer built. Its scripts
stay in ``eco/`` and run at commit aa5a61a.

The new checks are ``make calibration-tests``, which runs the calibration
sharing and overrun count tests on both chips' sources and requires each to
fail on the same sources without the revision 4 patches, and ``make
cal-reset`` (placed netlist) and ``make cal-reset-final`` (final netlist).
The latter read the netlist and require that every register driving a
calibration SRAM pin, and the two register stages behind those registers
that decide a write and give its address and data, be cleared only by the
calibration reset or not at all. The lanes' read requests, which reach the
address and enable pins but never a write, are left out. The checks fail on a
copy whose write enable register, and on one whose SPI address copy, is
cleared by the core reset. Three stages back the path reaches the register
bank's done flag, which the SPI core side reads only to free itself for the
next transfer, and the SPI shift logic, which loads the held words on the
last rising ``spi_sclk`` edge of a write. A clear by ``rst_n`` at that edge
could load torn held words, but such a write reaches the SRAM request
registers only after ``u_cal_rst`` has acted (section Resets).

Clock tree
==========

``core_clk`` enters at the north pad and runs straight south down the trunk
column (see Macro placement) to the middle of the core, where the tree fans
out to each region. The tree must reach every register and the fourteen SRAM
clock pins of the chip with one engine (sixteen in the derivative, section
Clock tree at two engines) with an insertion delay of at most 3.5 ns and a
skew of at most 0.6 ns at the slow corner. Insertion delay is measured from
the outside pin of the ``core_clk`` pad (``u_pad_core_clk/pad``). Clock gates
sit at the root of each lane processor, each engine and the register bank, and
the tree balances their gated branches against the ungated sinks. The divider
flop is clocked from a leaf net of the core clock, the forwarded clock flop
from a net higher up the same branch, and the ``out_div_clk`` network below
the divider has trees of its own (see Output link).

Revision 2 changes the clock tree stage in three ways:

- The divider flop's clock pin and the forwarded clock flop's clock inverter
  are held off the core clock while the tree is built, as the memory clock
  pins are. In 1.0 the builder hung the divider on its root net and put the
  root buffer beside it, 580 um east of the trunk, which added 0.54 ns to the
  insertion delay (run record Core clock insertion delay of the 1.0 layout).
  Once the tree is built, both join the last trunk buffer's net, and the
  divider step then moves both to the same leaf net, the nearest one whose
  driver is less than 0.6 ns ahead of the registers' mean arrival and which
  stays within 8 loads. The clock pad passes the falling edge about 0.6 ns
  later than the rising one at the slow corner, so on that leaf the
  forwarded clock flop lands about 0.6 ns after the divider, outside the
  registers' skew window. It therefore moves up the divider's branch, one net
  at a time, to the net that brings its falling-edge arrival nearest the
  registers' mean.
- The port register balance step, which moves the inverter of each late
  falling-edge port register group up its clock's tree, deletes a buffer that
  it leaves without a load, with its net, and then the buffer that drove it
  if that has no load left either, up to the first one that still has a
  load. In 1.0 it left seven clock buffers that drove nothing (run record
  Clock buffers without a load in the 1.0 layout).
- The clock report fails on any clock buffer or inverter whose output drives
  nothing.

The spare flops are registers of the ungated core clock and get leaves like
any other register. The clock report gives the insertion delay and skew
before and after these changes in the run record of revision 2.

Trunk
-----

The trunk is three ``sg13g2_buf_16`` on the clock pad's centre line
(x = 1,270 um), evenly spaced from just inside the core's north edge down to
the middle of the core (y = 1,124.55 um), at most 400 um apart. The pad
drives the first buffer, each buffer drives the next over a straight wire of
about 370 um, and the tree builder starts from the last one. No macro or halo
reaches into the column, so every trunk buffer has rows of its own and no
wire has to go round a memory. The clock tree stage stops if a memory or its
halo stands in the column, and the floorplan check (``clock_trunk``) holds
the placed design to it.

The clock report lists each trunk buffer with its place, the routed and the
straight length of the wire into it, and its arrivals. In a layout made by
the flow of commit 91047c7 from the RTL of commit 5a73b01, before the review
changes, with parasitics from the layout flow's extraction:

.. list-table:: Trunk buffers
   :header-rows: 1
   :widths: 16 16 24 22 22

   * - Buffer
     - y (um)
     - Wire in, routed / straight (um)
     - Output arrival, slow (ns)
     - Output arrival, fast (ns)
   * - first
     - 1,869.4
     - 75.2 / 81.2
     - 0.569
     - 0.232
   * - second
     - 1,494.8
     - 381.9 / 378.1
     - 0.695
     - 0.290
   * - third
     - 1,128.5
     - 373.0 / 367.6
     - 0.836
     - 0.353

Arrivals count from the ``core_clk`` port, and the wire into the first buffer
comes from the pad. The tree below the trunk brought the insertion delay to
2.532 ns from the pad at the slow corner and 1.093 ns at the fast one in that
layout. Release 1.0 has 3.072 ns and 1.344 ns, because the tree builder
there hangs its root on the output clock divider beside the ``out_clk`` pad,
578 um east of the trunk's end, and walks back through four buffers before
the first branch (run record Core clock insertion delay of the 1.0
layout). Revision 2 holds the divider off the tree while it is built, which
in a trial on the 1.0 netlist gave 2.248 ns and 0.950 ns.

Skew rule
---------

An SRAM samples its address and data pins later than its clock pin, so the
skew target counts each SRAM clock pin at its arrival plus its internal
delay. The internal delay of a clock pin is the middle of the setup and hold
window of the address and data pins that it clocks, read from the slow
Liberty at the slews in the layout. The window opens at the earliest time at
which any of those pins must be stable (the largest setup value, negated) and
closes at the latest time at which any must still be stable (the largest hold
value), over rising and falling data.

A two-port read port (B) clocks only the address, because its data inputs are
unused. A two-port write port (A) clocks the address and data. The single-port
macro clocks both. At 0.19 ns clock slew and 0.10 ns data slew the slow
Liberty gives:

.. list-table:: Internal delays at the slow corner
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock pin
     - Window start (ns)
     - Window end (ns)
     - Internal delay (ns)
   * - single-port A (address and data)
     - 0.68
     - 0.93
     - 0.80
   * - two-port A (address and data)
     - 0.68
     - 1.01
     - 0.84
   * - two-port B (address)
     - 0.68
     - 0.93
     - 0.80

The figures move with slew. At 0.19 ns data slew they fall to 0.72, 0.76 and
0.72 ns. The clock report therefore reads the windows at each pin's own slews
from the routed design and reports every macro clock pin's arrival, internal
delay and sum.

The SRAM clock pins are tapped higher in the tree than the registers, so that
each macro's arrival plus its internal delay lands within the registers' skew
window. The flow builds the register tree first, joins the SRAM pins
afterwards and trims them with buffers, one pin at a time.

Hold buffers must stay under 8% of the standard cell area. The early SRAM
clock keeps most hold repair away from the macro pins. The capture paths of
test mode between domains are repaired too (see Test).


Checks
======

The sign-off command checks the level ``kumara``, including the testbench on
the RTL and the netlists. The project's own scripts measure what it does not.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 65 35

   * - Check
     - Command
   * - insertion delay and skew with the macros' internal delays, each
       macro clock pin's arrival, and no clock buffer or inverter without a
       load
     - ``make clock-report``
   * - hold-buffer share of the standard cell area
     - ``make hold-share``
   * - utilization at the floorplan
     - ``make utilization``
   * - floorplan rules on the placed design (in CI)
     - ``make check-floorplan``
   * - pad list and bonding diagram against the package's leads (in CI)
     - ``make check-pads``
   * - scan shift simulation through every chain, with every clock gate held
       open by ``scan_en``, and each chain hop traced for inversions, on the
       placed and on the final netlist
     - ``make scan-flush``, ``make scan-polarity`` and their ``-final``
       runs
   * - four-state simulation, no control output and no clock gate unknown
       after reset, on the placed and on the final netlist
     - ``make xprop``, ``make xprop-final``
   * - equivalence of the RTL and the placed netlist
     - ``make lec``
   * - unit and core benches for the mutants that the testbench leaves
       alive, each on the RTL and on its mutant
     - ``make mutant-tests``

Equivalence is proved in two chained steps with ``scan_en`` and ``test_mode``
held at 0. The RTL is proved against the synthesized netlist, with the
synthesis stages' intermediate netlists as hints, and the synthesized netlist
against the placed one, register by register.

The self-checking testbench is written from this document and the interface
specification, and uses the reference model to decode every frame. Its seven
runs are the workload, a random run, overload, resets, a reset sweep across
the clock crossings and the two sets of review cases. The design review lists
which run covers each finding.


Derivative with two engines
===========================

The derivative is the chip of revision 4 built with ``NUM_ENGINES`` = 2, the
configuration that the requirements planned. Pads, ports, package, modes,
clocks, constraints and every target are those of the chip with one engine,
and so is its function. Its sources are the revised sources with the
parameter set to 2 and one patch of its own, which deepens each engine's
output FIFO to 16 words (section Output FIFO depth). ``make
two-engines-sources`` applies the patches of ``eco/`` and then those of
``two_engines/`` to a copy in ``build/two_engines/src``. It is a new base
layout in an outline of its own and was released as 3.0 at revision 3.
Release 3.1 gates its registers' clocks by their own enables, in an outline
fixed again from the smaller netlist (section Clock gating at two engines),
and releases 3.2 and 3.3 lay out revision 4 in that outline (section Revision 4).

.. list-table:: What differs from the chip with one engine
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - One engine (2.1)
     - Two engines (3.0)
   * - Sign-off level
     - ``kumara``
     - ``kumara_two_engines``
   * - ID register
     - ``0x4B530301``
     - ``0x4B530302``
   * - Clusters coded per event
     - 8
     - 16
   * - Events per engine
     - every event
     - every other event, 682 cycles each
   * - SRAM macros
     - 8 (six two-port, two single-port)
     - 9 (seven two-port, two single-port), 772,843 um2
   * - SRAM clock pins
     - 14
     - 16
   * - Clock gates
     - 6
     - 7, and 1,297 more inferred by synthesis in 3.1
   * - Cells in synthesis of the revision 3 sources
     - 30,228 (5,975 flops)
     - 43,115 (8,418 flops)
   * - Engine input FIFO, output FIFO, descriptor FIFO
     - 9, 4 and 2 entries
     - 17, 16 and 3 entries
   * - Largest frame
     - 45 words
     - 85 words

Both cell counts come from synthesis of the revision 3 sources, at
``NUM_ENGINES`` = 1 by ``make eco-synth`` and at 2 by ``make
two-engines-synth``, so they compare like with like. The second engine costs
10,727 cells, 1,941 flops and 172,563 um2 of cells before scan, and the
larger output FIFOs another 2,160 cells and 502 flops.

Engine alternation
------------------

The dispatcher's rotating counter alternates between the engines, so engine 0
takes the first event that opens after reset and every other one after it, and
engine 1 takes the rest. The counter advances once per opened event, when the
event's descriptor goes to the framer, also for an event without clusters.
The engine index in W1 is therefore the parity of the frame's position among
the frames sent since reset, not the parity of its event number.

The dispatcher does not look for a free engine. It gathers events in order and
waits, before loading event ``n``, until the engine whose turn it is has an
empty input FIFO and has finished its initialization. A slow engine thus holds
back the next event even when the other engine is idle. An engine empties its
input FIFO when it takes the end marker, 449 cycles into a 16-cluster event
(see below), and is needed again 682 cycles after it took its last event, so
at the event rate neither engine makes the dispatcher wait.

A refused event (four events in flight) takes an event number but no table
entry and no descriptor, so it does not move the counter. For example, if
events 0 to 5 open and event 6 is refused because four events are in flight,
then event 7 is the seventh frame and goes to engine 0 with one skipped event,
and event 8 goes to engine 1. A window error never opens an event either. A
lane that starts 70 cycles after the others on every event is counted as a
window error each time (section Window and holdoff), and the other lanes keep
opening one event every 341 cycles, so the engines keep alternating with the
late lane absent.

Each engine keeps its own place in the restart schedule. The dispatcher counts
the events with clusters loaded into each engine, and each engine restarts its
contexts after its own ``N``-th coded event. If every event has clusters, the
restart marks fall on frames 0 and 1, then ``2N`` and ``2N + 1``, and so on.
A write of NOW sets the request flag of both engines (PENDING [17:16]), and
each engine takes its flag with the next event loaded into it. A receiver that
loses a frame waits for the next mark of each engine, which takes at most
``N`` frames with clusters of each engine, or ``2N`` frames (128 frames,
328 us at the reset interval of 64) when every event has clusters.

Frames at 16 clusters
---------------------

The dispatcher passes up to ``8 x NUM_ENGINES`` = 16 clusters of an event to
its engine and cuts the rest in lane order, as with one engine. A frame has
the three header words (W0, W1, W2), the payload, ``ceil(count/3)`` charge
words and the CRC word. At 16 clusters that is 4 fixed words and 6 charge
words.

.. list-table:: Frame words at 16 clusters
   :header-rows: 1
   :widths: 46 18 18 18

   * - Case
     - payload bits
     - payload words
     - frame words
   * - largest event at 28 bins per cluster, 5 bits per bin
     - 2,250
     - 75
     - 85
   * - 28 bins per cluster at neutral probabilities (1 bit per bin)
     - 458
     - 16
     - 26
   * - largest event that lanes can deliver (358 bins), 1 bit per bin
     - 368
     - 13
     - 23
   * - output link capacity per event period
     - 723
     - 24.1
     - 34.1

The 28 bins per cluster of section Binarization are a bound on a single
cluster. Within one event the position deltas of all clusters add up to at
most 512 strips, so only one cluster can have a delta of 256 or more. A
search over every placement of 16 clusters in four lanes of 128 strips (width
5, the cheapest width with 11 bins, and the deltas that buy the most bins
per strip) gives at most 358 bins per event, 22.4 per cluster, and 196 bins
for 8 clusters. The budgets below still use the bound.

The output queue holds 256 words, and the framer stops at 253. The largest
frame and one more take 170 words, so the queue holds them with 83 to spare,
as the rule of section Buffer depths asks. The frame length field (8 bits)
holds 85.

The output link sends one frame per event period, as with one engine, since
the engines take turns on the events rather than adding events. It carries
34.1 words in 341 cycles, which leaves 24.1 words, 723 bits, for the payload
of a 16-cluster frame. That is 45 bits per cluster, or 1.6 bits per bin at 28
bins per cluster and 2.0 bits per bin at 358 bins per event. At neutral
probabilities a frame takes 26 of the 34 word slots. Events that code above
those rates for long fill the output queue, and the overload handling of
section Output link capacity takes over.

Engine cycle budget at two engines
----------------------------------

Each engine takes one event in two, so it has ``2 x 341`` = 682 cycles for an
event of up to 16 clusters. The count below follows the engine's RTL
(``coder_engine``, ``binarizer``, ``arith_coder``, ``engine_update`` and
``bit_packer``) from the cycle in which the binarizer takes the event's first
cluster from the input FIFO, at 28 bins per cluster. It assumes that the
output FIFO never fills (see the next section).

.. list-table:: Engine cycles per event
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - 16 clusters
     - 8 clusters
     - RTL
   * - the binarizer loads the first cluster in the idle state
     - 1
     - 1
     - ``binarizer``, ``load``
   * - one bin per clock, each cluster loaded with the last bin of the one
       before
     - 448
     - 224
     - ``binarizer``, ``fifo_pop``
   * - END operation, taken from the end marker
     - 1
     - 1
     - state ``CODE``
   * - drain until no bin is in S0 to S2
     - 3
     - 3
     - state ``DRAIN``
   * - update of contexts 0 to 31
     - 32
     - 32
     - state ``UPDATE``
   * - settle until the update's last write has been issued (S0 to S2 and
       the two stages of ``engine_update``)
     - 6
     - 6
     - state ``SETTLE``
   * - total, until the next event's first cluster can be loaded
     - 491 of 682
     - 267 of 341
     -

The 43 cycles beside the bins are the same for any cluster count, so the
plan's estimate of 491 cycles is exactly what the RTL takes, and 191 cycles
(28%) are left. The coder's flush and the charge words leave during the drain
and update. The engine's last word of the event (its last charge word) leaves
16 cycles after the END operation, in cycle 465. A restart command adds one
pass of 39 cycles (update and settle from the idle state), 530 of 682, so a
restart request never costs an event with two engines either.

The packer writes up to 30 bits per clock, so coding above one bit per bin
costs no cycles until a run of outstanding bits is longer than a window can
take. A real event of at most 358 bins takes 401 cycles.

Output FIFO depth
-----------------

The framer writes one frame at a time in event order, so engine 1's words of
event ``n+1`` wait in its output FIFO while frame ``n`` is open. The chip
with one engine sizes that FIFO at ``4 x NUM_ENGINES`` words. The derivative
takes ``8 x NUM_ENGINES`` = 16 words, by a patch of its own
(``two_engines/output_fifo_depth.patch``), because the worst-case workload
stalled both engines with 8.

In steady state engine 1 takes its first cluster 341 cycles after engine 0
took the first cluster of event ``n``. Engine 0's last word leaves in cycle
465 of its event at 28 bins per cluster. The framer then spends 8 cycles
before it takes the first word of engine 1 (the CRC wait, the CRC word, the
W0 rewrite, the commit, the idle state and W1 and W2 of frame ``n+1``), in
cycle 473. Engine 1 therefore codes for 132 cycles, 131 bins, while frame
``n`` is open.

Engine 1 can hold its coded bits in the output FIFO (30 bits a word), the
packer's window (up to 29 bits) and the symbol FIFO, which the engine never
lets take more than 8 records in flight. With 8 words that is about 260 bits
and with 16 about 500. Once they are full, the engine issues no more bins
until the framer takes its words.

.. list-table:: Engine 1's output while frame n is open (131 bins)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Coding rate
     - bits (words)
     - stalls with 8 words
     - stalls with 16 words
   * - 1 bit per bin (neutral contexts)
     - 131 (4.4)
     - no
     - no
   * - 1.6 bits per bin (output link limit at 28 bins per cluster)
     - 210 (7.0)
     - no
     - no
   * - 2 bits per bin
     - 262 (8.7)
     - just
     - no
   * - 5 bits per bin (every context against its bins)
     - 655 (21.8)
     - after about 52 bins
     - after about 100 bins

16 clusters on 512 strips cannot all take 28 bins, since their position
deltas share the strips. The most that an event can take is 358 bins, and
then engine 0's last word leaves in cycle 375 and the overlap is 42 cycles.
A context also moves by at most 32 steps an event, so contexts that the
chip's own updates trained cannot stay far against the data. The worst case
that reaches the pins is therefore a burst of dense events right after the
host has written every context against the data.

The testbench measures that case (``+test=overload``, with the stall probes
of the extra bench of ``signoff/kumara_two_engines.toml``): events of 16
clusters of width 5 spread over the strips, 336 bins each, at the trigger
interval, from contexts written against the data. It counts for each engine
the cycles in which the packer holds a word that the full output FIFO cannot
take.

.. list-table:: Worst-case workload, stall cycles per engine
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Contexts against the data
     - Events
     - Longest frame
     - 8 words (commit 3af6d27)
     - 16 words (commit c99db62)
     - Clusters per engine
   * - 64 (about 2 bits per bin)
     - 24
     - 33 words
     - 0 and 0
     - 0 and 0
     - 8.00
   * - 8 (about 5 bits per bin)
     - 16
     - 66 words
     - 44 and 44
     - 0 and 0
     - 8.00

Even with 8 words a stall costs an engine at most the 132 cycles of the
overlap (491 + 132 = 623 of 682 cycles), so the throughput held and no
trigger was refused. The plan sizes the FIFO so that no engine stalls in
that case, so the derivative takes 16 words. That costs 502 flops and
47,352 um2 of cells at scan size (843,950 against 796,598 um2), which the
outline includes. With 16 words the coder still waited 11 cycles for the
packer's window in the densest run, which the FIFO depth does not change.

Overload at two engines
-----------------------

A trigger is refused once the output queue has filled and the engines,
the dispatcher and then the event table have backed up behind it (section
Output link capacity). With two engines the pins cannot fill the queue.
The output link drains 34.1 words per event period and the queue holds 253
words. A frame longer than that needs contexts far against the data, and
each context moves by at most 32 steps an event, so the chip's own updates
bring a context back toward the data within a few events of its engine.
Steady traffic codes near one bit per bin, about 23 words an event. The
densest burst that the bench could make (``+test=overload``: 16 clusters and
336 bins an event right after the host wrote every context at 8 against the
data) gave frames of up to 66 words and filled the queue to 112 words, with
no trigger refused. The refusal itself is the chip's logic of one engine,
which ``make overload`` exercises with the serializer held inside the design
on the released sources. It is not run on the derivative's sources.

Sizes and budgets at two engines
--------------------------------

Every statement of sections Sizes and budgets, Buffer depths and Output link
capacity that depends on the engine count was checked at ``NUM_ENGINES`` = 2.

.. list-table:: Statements checked at two engines
   :header-rows: 1
   :widths: 40 60

   * - Statement
     - At two engines
   * - engine cycles, 491 estimated of 682
     - 491 in the RTL, see Engine cycle budget at two engines
   * - a restart request never costs an event
     - holds, 530 of 682 cycles
   * - payload room of 24 words, 45 bits per cluster
     - holds (24.1 words, 723 bits)
   * - 458 bits and 26 word slots at neutral probabilities
     - holds
   * - initialization never delays the first event
     - holds, both engines initialize at once in 256 cycles
   * - event table of 4: records ready about 697 cycles after opening
     - holds, since neither engine makes the dispatcher wait
   * - engine input FIFO ``8N + 1``
     - 17, one event of 16 clusters and its end marker
   * - engine output FIFO ``4N``
     - 16 by the derivative's patch, ``8N`` (Output FIFO depth)
   * - descriptor FIFO ``N + 1``
     - 3. When engine 0 takes event ``n+2``, frame ``n`` has been closed
       for about 200 cycles, so at most frames ``n+1`` and ``n+2`` wait
   * - output queue holds two largest frames
     - holds, 170 of 253 words
   * - frame length field holds the largest frame
     - holds, 85 of 255

No statement fails. The one figure that changes in substance is the cycle
count, which was an estimate and is now the RTL's.

Floorplan at two engines
------------------------

Die and core
~~~~~~~~~~~~

The outline follows the rule of the chip with one engine: standard cells,
with every flop at the size of its scan equivalent, and macros fill 56% of the
core, and the die adds 376 um on each side for the power ring and its
clearance (56 um), the pad row (180 um), the bond pad (70 um) and the
seal-ring margin (70 um).

::

   core = sqrt((cells at scan size + macro area) / 0.56)
   die  = core + 2 x 376 um

.. list-table:: Macro area with two engines
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 7
     - 673,866
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 2
     - 98,977
   * - total
     -
     - 9
     - 772,843

The derivative's netlist at its RTL freeze (the first synthesis with the
output FIFO patch) has 721,411 um2 of standard cells, and 843,950 um2 with
its 8,418 flops counted at the size of their scan equivalents. The floorplan
stage sizes the core from it on the site grid (0.48 x 3.78 um), and the die
follows.

::

   core = sqrt((843,950 + 772,843) / 0.56) = 1,699.20 x 1,701.00 um
   die  = 1,701.00 + 752 = 2,453 um, 6,017,209 um2

The pads need 2,175 um as before, so the die stays core-limited. The outline
was fixed at the RTL freeze in the derivative's layout settings
(``two_engines/settings.tcl``): a die of 2,453.0 um and the core box 376.80
374.22 2,076.00 2,075.22 um. The placement with the fixed outline is
byte-identical to the one sized from the netlist, and ``make utilization``
holds the floorplan to that outline and to 56% (55.94% at the freeze). The
plan's 1,660 and 2,412 um rested on 770,000 um2 of cells, and the first
synthesis without the patch asked for a 2,427 um die (runs record of the
floorplan and trial placement).

Release 3.1 fixes the outline again from the clock-gated netlist, by the same
rule (section Outline of 3.1): a die of 2,408.0 um and the core box 375.84
374.22 2,031.84 2,029.86 um, 56.00% at the floorplan.

Macro rows
~~~~~~~~~~

In release 3.0 the two engine memories sit flush with the north edge, ENG0
(``gen_engine[0].u_ctxram``) in the north-west corner and ENG1
(``gen_engine[1].u_ctxram``) in the north-east corner, both R0 with their
pins down, where they face only the supply pads at the north end of the west
and east edges. The engine band below them holds engine 0's logic under
ENG0, engine 1's under ENG1 and the dispatcher and framer between. The bands
in front of the signal pads, the lane pairs with their calibration memories
and the back-to-back channel follow the chip with one engine, and the bands
share the core height in proportion to the cell area of their units
(engine 254.6 um, output 100.6 um, lanes 0 and 1 162.0 um, lanes 2 and 3
162.0 um).

Unlike the chip with one engine, L0, L1 and OUTQ do not stand in a west
column. The trunk must run free of macros and halos from the ``core_clk`` pad
down to the middle of the core, and that pad must stand between the engine
memories (next section). A west column 120 um in from the core's edge reaches
x = 1,239 um with its halo, across the trunk, so every two-port memory below
the engines stands in one east column, 120 um in from the east edge, and the
calibration memories take the west side of their bands.

.. list-table:: Macro positions (lower left, die coordinates, um)
   :header-rows: 1
   :widths: 34 16 16 16

   * - Macro
     - Orientation
     - x
     - y
   * - ENG0
     - R0
     - 376.80
     - 1,938.25
   * - ENG1
     - R0
     - 1,373.17
     - 1,938.25
   * - OUTQ
     - R0
     - 1,253.17
     - 1,546.725
   * - L0
     - R0
     - 1,253.17
     - 1,309.12
   * - CAL0
     - R0
     - 662.99
     - 1,309.12
   * - L1
     - MX
     - 1,253.17
     - 1,010.155
   * - L3
     - R0
     - 1,253.17
     - 793.185
   * - CAL1
     - R0
     - 756.53
     - 793.185
   * - L2
     - MX
     - 1,253.17
     - 494.22

::

                 north: iovdd vdd test_mode core_clk rst_n scan_en vss iovss
        +------------------------------------------------------------------+
        |[ENG0 R0, pins down       ]   trunk    [ENG1 R0, pins down       ]|
        |   engine 0 logic        dispatcher, framer       engine 1 logic   |
        |                                 :   [OUTQ R0, pins down       ]   |
        |          serializer, SPI, registers                               |
        |   [CAL0 R0, pins down]          :   [L0 R0, pins down         ]   |
    west|   lanes 0 and 1 logic                                             |east
        |                                     [L1 MX, pins up           ]   |
        |                    back-to-back channel                           |
        |       [CAL1 R0, pins down]          [L3 R0, pins down         ]   |
        |   lanes 2 and 3 logic                                             |
        |                                     [L2 MX, pins up           ]   |
        |   band: link 2 and 3 capture                                      |
        +------------------------------------------------------------------+
                             south: links 2 and 3

.. list-table:: Macro positions of release 3.1 (lower left, die coordinates, um)
   :header-rows: 1
   :widths: 34 16 16 16

   * - Macro
     - Orientation
     - x
     - y
   * - ENG0
     - R0
     - 375.84
     - 1,772.89
   * - ENG1
     - R0
     - 1,329.01
     - 1,772.89
   * - OUTQ
     - R0
     - 1,209.01
     - 1,499.485
   * - L0
     - R0
     - 1,209.01
     - 1,240.57
   * - CAL0
     - R0
     - 662.03
     - 1,240.57
   * - L1
     - MX
     - 1,209.01
     - 975.88
   * - L3
     - R0
     - 1,209.01
     - 758.91
   * - CAL1
     - R0
     - 712.37
     - 758.91
   * - L2
     - MX
     - 1,209.01
     - 494.22

In 3.1 the bands between memories are 136.4 um (engine), 121.9 um (output)
and 127.7 um (each lane pair), each with its two halos and at least 40 um of
rows.

North pads and trunk column
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west, south and east pad rows of the larger die are spread evenly in the
order of section Pads. The north row keeps the smallest pitch (85 um) with
``core_clk`` over the trunk column, so that the four north signal pads face
the gap between the engine memories and only supply pads face a memory. The
gap between the memory bodies is ``core - 2 x 702.83`` = 293.5 um wide
(x = 1,079.63 to 1,373.17 um), and 213.5 um between their halos.

The pins of ``test_mode`` and ``scan_en`` stand 255 um apart, so all four
fit between the bodies but not between the halos, which would take a core of
about 1,741 um (51% utilization). The floorplan check therefore holds every
signal pad's pin clear of the macro bodies within the band depth of its edge.
A halo only keeps cells out, and the pad's wire still enters the core over
it. The trunk column runs from x = 1,119.63 to 1,213.17 um, free of macros
and halos down to the middle of the core, and the ``core_clk`` pad may stand
from 1,164.63 to 1,193.17 um. The floorplan puts its centre at 1,179 um.

.. list-table:: North pads as placed (centres, um)
   :header-rows: 1
   :widths: 25 15 60

   * - Pad
     - x
     - Faces
   * - iovdd
     - 924
     - ENG0
   * - vdd
     - 1,009
     - ENG0
   * - test_mode
     - 1,094
     - the gap, 14.4 um clear of ENG0's body, 25.6 um inside its halo
   * - core_clk
     - 1,179
     - the trunk column
   * - rst_n
     - 1,264
     - the gap
   * - scan_en
     - 1,349
     - the gap, 24.2 um clear of ENG1's body, 15.8 um inside its halo
   * - vss
     - 1,434
     - ENG1
   * - iovss
     - 1,519
     - ENG1

In 3.1 the north pads stand at 889, 974, 1,059, 1,144, 1,229, 1,314, 1,399 and
1,484 um in the same order, with ``core_clk`` over the trunk column at
1,144 um. Both engine memories stand 120 um below the north edge, so no north
pad faces a memory or its halo within the band (section Outline of 3.1).

Clock tree at two engines
-------------------------

The tree reaches sixteen SRAM clock pins, A and B of the seven two-port
memories and the clock of the two single-port ones, with the same targets:
an insertion delay of at most 3.5 ns from the ``core_clk`` pad and a skew of
at most 0.6 ns, each SRAM clock pin counted at its arrival plus its internal
delay (section Skew rule). The second engine memory adds two pins and one
clock gate, at the root of engine 1.

The trunk runs from the north edge down to the middle of the core at
x = 1,179 um, through four ``sg13g2_buf_16`` about 280 um apart (three with
one engine). ENG0 and ENG1 stand at the top of the trunk, with their clock
pins on their lower edge, and take the trim buffers that the flow adds one
pin at a time after the register tree, as every other memory does.

The divider and the forwarded clock flop share a leaf of the tree (section
Trunk). With one engine that leaf may lead the registers' mean arrival by up
to 0.6 ns. On the derivative that bound picked a net that led the mean by
0.47 ns once routed, and the divider alone set the skew at 0.625 ns, so the
derivative's settings hold the leaf within 0.3 ns of the mean.

.. list-table:: Core clock at the slow corner after routing (layout's own
   extraction, ``make two-engines-backend``)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Two engines
     - One engine (2.0)
   * - insertion delay from the pad
     - 2.381 ns
     - 2.226 ns
   * - skew over registers and memory pins
     - 0.474 ns
     - 0.264 ns
   * - registers: earliest, mean, latest
     - 2.204, 2.521, 2.676 ns
     - 2.259, 2.390, 2.523 ns
   * - memory pins, arrival plus internal delay
     - 2.444 to 2.678 ns (16 pins)
     - 14 pins

In 3.1 the trunk stands at x = 1,144 um with four ``sg13g2_buf_16``, and the
layout's own extraction gives an insertion delay of 2.659 ns, a skew of
0.411 ns over the registers and the sixteen SRAM clock pins, registers from
2.546 to 2.956 ns (mean 2.727 ns) and memory pins from 2.738 to 2.886 ns
(``make two-engines-backend`` at commit a3383c5).

Sign-off's parasitics give the figures of record, in the clock report of the
derivative's run.

Scan at two engines
-------------------

The six chains keep their pins (section Test mode of the interface
specification) and rules: falling-edge flops first or behind a lockup latch,
a lockup latch at every change of clock domain, no chain ending on a
synchronizer's first stage, the six output registers and the forwarded clock
flop outside the chains, and stitching by location after global placement.
Of the 8,418 flops, 8,411 go into five chains of 1,402 flops and one of
1,401, with 15 lockup latches. A load takes 1,402 shift cycles, about 56 us
at 25 MHz.

Clock gating at two engines
---------------------------

Release 3.0 spends most of its core power in the clock. Its power report
(runs record of the 3.0 power baseline) puts 16.0 of the 25.4 mW that the core
takes on the workload into the flops' clock pins and 8.0 mW into the clock
tree, while 7,820 of the 8,454 flops hold their value through an enable, built
as a multiplexer in front of each flop. Only seven gates exist (four lanes,
two engines, the register bank), and each is open whenever its unit runs.
Release 3.1 gates the clock of the registers by their own enables, with the
function, the RTL and the bench of 3.0 unchanged.

What is gated
~~~~~~~~~~~~~

Synthesis turns the enable of each register into a clock gate when at least
four register bits share that enable term. The bits behind one gate form a
group, and the enable term becomes the gate's ``GATE`` input. A group of fewer
bits keeps its multiplexer. Registers that synthesis leaves ungated are those
without an enable (counters and pipeline stages that load every cycle, the
synchronizers), those behind a clock mux (the link, SPI and divided clock
domains, where the mux sits between the clock and the registers), and those
whose enable is late for the gate's setup. The inferred gates in a lane, an
engine or the register bank stand behind that unit's own gate, so such a
branch passes two gates in series.

The first synthesis with gating gives 1,297 gates over 6,766 register bits;
203 bits stay in groups of fewer than four and 204 keep their multiplexer
because the enable is late. The netlist has 29,899 cells and 640,143 um2 of
standard cells, against 43,115 and 721,411 um2 without gating.

The gate is the kit's ``sg13g2_slgcp_1``: a latch that is open while ``CLK``
is low and holds ``GATE`` or ``SCE`` while it is high, and an AND of the latch
with ``CLK``. Each RTL register keeps its name and function. The gate is
inferred, so the RTL, the model, the bench and the function sign-off of 3.0
stay as they are, and sign-off proves each gate as the enable it replaces.

Synthesis takes no enable behind an asynchronous clear whose path carries a
timing exception. The clears of the core start at ``rst_n`` through its reset
synchronizer and the test-mode bypass, and the constraints time ``rst_n`` by a
maximum delay of 7.5 ns that ignores clock latency, so with the constraints as
they are no enable is taken at all. The synthesis script therefore times
``rst_n`` and ``test_mode`` as inputs of ``core_clk`` with no exception, which
gives the same 7.5 ns to the recovery paths. A lane's clears come from
``lane_reset``, a register of the core clock, through plain logic, and carry
no exception. The layout and sign-off read the constraints as before.

Smallest group
~~~~~~~~~~~~~~

A gate pays when it saves more clock-pin energy than it spends, and when its
area does not exceed the multiplexers that it replaces. A flop whose clock
runs takes 1.84 uW on the workload (16.04 mW over 8,715 flops and latches in
the 3.0 report), and a gate takes 0.84 uW whatever its enable does (1.10 mW
over 1,304 gates in the first gated layout). The workload opens most gates
rarely: over the 1,297 inferred gates the share of cycles with an open gate
has a median of 0.02% and a mean of 1.6%, nine gates are open more than half
the time and 1,039 less than 1% (sign-off's activity run of the first gated
layout). So even a gate of one bit would save power. In area, a gate
(30.8 um2) and the root buffer that the tree builder puts behind it
(23.6 um2 for ``sg13g2_buf_8``, section Clock tree below) cost 54.4 um2, as
much as the multiplexers of 3.3 bits (an ``a22oi`` and an inverter, 16.3 um2
a bit). The smallest group is therefore four bits.

Test enable
~~~~~~~~~~~

Synthesis ties ``SCE`` of every inferred gate low. The scan swap stage joins
each of those pins to ``scan_en``, the net that drives ``SE`` of every scan
flop, and removes the tie cell. The ``scan_en`` tree that the stitching stage
builds then reaches the gates with the flops. While ``scan_en`` is high every
gate is open, so every chain shifts with every gated branch running. In
capture (``test_mode`` = 1, ``scan_en`` = 0) each gate follows its functional
enable, as the unit gates do. Functional operation holds ``scan_en`` low, and
sign-off's equivalence holds it low too, so the netlists still compare with
the tied pins of synthesis.

Reset
~~~~~

A register's asynchronous clear acts without a clock, so a closed gate cannot
keep a register from clearing. The gates' latches have no reset. Every enable
is a function of registers that the reset clears, or of ports, so it is known
while the reset is asserted, and a latch takes a known value in the first low
phase of ``core_clk`` during the reset. The chip reset's minimum of 60 ns
(eight ``core_clk`` cycles, section Resets) covers that. The enables that come
from registers of the calibration reset (the register bank's calibration
requests, the arbiters' grants) are known only once that reset has acted, up
to five cycles after ``rst_n`` falls, which the minimum also covers. A lane reset clears
a lane's registers in the same way. Some of the lane's gates take enables from
outside the lane (the calibration arbiter, the register bank) and may open
during the lane reset, which clocks only registers that the clear holds. At
the release the first load uses the enable that the latch took in the low
phase before it, as the RTL's enable does.

Enable timing
~~~~~~~~~~~~~

The latch closes at the rising edge of ``CLK``, so the enable has a setup
check to that edge at the gate (the clock gating check), one cycle from the
register that launches it, and a hold check at the same edge. The gate takes
its clock from the tree one stage ahead of its registers, so its rising edge
comes earlier than theirs by the delay of the gate and its root buffer, 0.36
to 0.55 ns at the slow corner by the kit's tables, and the enable loses that
share of the cycle. Behind a unit gate the inferred gate's edge also leads the
unit's registers by that much, since the builder balances at the registers.
Synthesis judges the enables with ideal clocks and keeps the multiplexer of
204 bits whose enable is late. The placer puts each gate beside its
registers, since it drives them alone. Sign-off times the gating checks in
both modes at the slow and the fast corner with the rest of the slack. The
gates' latches are clock cells, not registers of the skew rule, which counts
the flops and the SRAM clock pins.

An enable that changes in the cycle in which its gate opens is taken by the
latch while ``CLK`` is low, before the rising edge that it enables, so the
register loads on exactly the edges on which the RTL's enable was high. A
glitch on the enable while ``CLK`` is high is held off by the closed latch.

Clock tree
~~~~~~~~~~

The tree builder takes each gate's clock pin as a sink of the core clock tree
and builds a tree of its own behind the gate. The root buffer of every tree
that the builder starts is ``sg13g2_buf_8`` on the derivative, since a gate
drives few registers, where a 16x root would take rows that the decaps need
(928 of them, 42,100 um2). A 4x root left the decaps at 1,051 pF but put the
registers' mean arrival 0.45 ns later than with the 16x root.
The builder balances the gated branches with the free ones, and the clock
report checks the result against the skew target of 0.6 ns over the
registers and the sixteen SRAM clock pins with their internal delays
(section Skew rule). The SRAM clock pins come off the core clock during the
build and are tapped higher up the tree afterwards, as in 3.0, so no memory
pin sits behind an inferred gate.

Boundaries with the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that take an SRAM's read data load it in the cycle after the
read (section SRAM timing), and most of them hold it through an enable, so
they sit behind inferred gates. The builder balances the registers behind
gates with the free ones, so such a register's clock arrives with the others,
within the skew, and the gate itself stands a stage earlier in the tree. The
SRAM clock pins are tapped after the register tree is built, at the
registers' mean arrival less each pin's internal delay, so the taps follow
the latency of 3.1 and not that of 3.0. Were a capture register's clock
later, hold from the SRAM would lose what setup gains. Sign-off's slack check
covers every register-to-SRAM and SRAM-to-register path at the slow and the
fast corner, each with its own SRAM Liberty.

Range loop
~~~~~~~~~~

The range and low registers of each coder update on every coded decision, and
their enable is the decision's valid bit, so they sit behind an inferred gate.
The loop from those registers through the coder's logic back to their inputs
stays in that gated branch. The loop's other input, the probability register
that takes the context SRAM's read data, has an enable of its own and may sit
behind another gate, so the path from it to the range register crosses two
branches and sees their skew. So do the paths of the counts: the count read
register, the bypass that forwards a count still in flight to a back-to-back
decision on the same context (section Counts and bypass), and the bypass
register into the SRAM's data input. These paths keep to the skew target of
0.6 ns, and sign-off times each at both corners. The layout's report of the
range loop lists the loop's paths after placement.

Expected power
~~~~~~~~~~~~~~

The first gated layout, in the outline of 3.0, takes 21.80 mW on the workload
at the typical corner, of which 11.24 mW in the pads, so the core takes
10.56 mW against 25.40 mW in 3.0: flops 3.30 mW, clock buffers 5.46 mW,
gates 1.10 mW, logic 0.34 mW and SRAMs 0.36 mW (sign-off's power run of that
layout). The target of 15 mW for the core stands as a goal of the derivative's
sign-off configuration.

The SRAM figure is sign-off's, whose timer weighs each conditional access
energy of the SRAM Liberty (26.0 pJ a read and 33.4 pJ a write at the typical
corner) by the product of the pins' separate probabilities, as if the enable
and the write enable were independent. Counted from the duty of each port's
enable in the same activity run and the energy of its kind of access, the
nine SRAMs take about 3.2 mW, so the core would take about 13.4 mW. Both
releases are measured by the same rule, so the comparison holds. This is an
estimate, and it is kept beside the sign-off figure in the run record.

Outline of 3.1
~~~~~~~~~~~~~~

The gated netlist is smaller, so the outline is fixed again from it at the
starting utilization of 56%, by the rule of section Die and core. It has
762,480 um2 of standard cells with the 8,418 flops at the size of their scan
equivalents, and the macros keep their 772,843 um2.

::

   core = sqrt((762,480 + 772,843) / 0.56) = 1,656.00 x 1,655.64 um
   die  = 1,656.00 + 752 = 2,408 um, 5,798,464 um2

The die shrinks by 45 um a side and 3.6% in area. The pads need 2,175 um, so
the die stays core-limited.

In the smaller core the north edge no longer holds the four north signal pads
between two engine memories that stand against it. The bodies of ENG0 in the
north-west corner and ENG1 in the north-east corner leave a gap of
1,656.00 - 2 x 702.83 = 250.3 um, and the pins of ``test_mode`` and
``scan_en`` stand three pad pitches, 255 um, apart. The engine memories
therefore move down by the band of the other edges (80 um) and a halo, 120 um
in all, so that the north signal pads, like those of the other edges, face no
memory and no halo within the band. ENG0 stays against the west edge
(x = 375.84 um) and ENG1 against the east edge (x = 1,329.01 um), both at
y = 1,772.89 um, where only the supply pads at the north ends of those edges
face them and their halos. The north pads keep their order and their package
leads. The trunk column must clear ENG0's halo on the west and the halo of
the east column, 120 um in from the east edge, which leaves 50 um for a column
of 40 um. ``core_clk`` may stand from x = 1,138.67 to 1,149.01 um and stands at
1,144 um.

The east column now holds six memories with two keep-outs of 120 um, the band
under the south pads and the one over ENG1. Every band between memories keeps
two halos and 40 um of rows, where the clock taps and trims of its memories'
clock pins stand, and the bands share the remaining 34 um by the cell area of
their units. With the share by cell area alone, as in 3.0, the output band
kept 11 um of rows, and the output queue's clock pins took their taps from
330 um away, with slews that added 0.4 ns to its internal clock delay.

This closes finding D1 of the derivative's review, in which ``test_mode`` and
``scan_en`` stood inside an engine memory's halo. The floorplan check now
holds every signal pad's pin clear of macro bodies and halos within the band
depth of its edge, on every edge.

Power and spares at two engines
-------------------------------

The grid, ring and feeds are those of the chip with one engine over the
larger core: Metal1 rails, Metal5 straps across the SRAMs' supply pins,
TopMetal1 straps and the ring on TopMetal1 and TopMetal2, fed by the four
core supply pads. Static IR drop must stay within 3% on each rail, and the
sign-off check measures it. The chip with one engine showed 0.22% on VDD.

The decaps follow the same order and aim at 1 nF between VDD and VSS. The
core with one engine held 936 pF, 6% short. The derivative's core is 28%
larger at the same utilization, and its decaps add up to 1,486 pF, which
meets the aim. The second engine also raises the switched capacitance by
about a third, so 1 nF is about eight times the charge switched each cycle
rather than ten.

Spare groups stand on the same 200 um grid from 100 um inside the core's
lower left corner. The larger core holds 36 groups outside the macros and
halos, 360 cells and 6,205 um2.

In the smaller core of 3.1 the decaps add up to 1,044 pF (42,766 cells),
and 27 spare groups (270 cells, 4,654 um2) stand outside the macros and
halos.


Status
======

This document describes revision 4 of the chip (ID revision field 4). It is
built as release 2.3 with one engine, laid out again in the outline of
release 2.0, and as release 3.3 with two engines and its registers clock
gated, in the outline of release 3.1 (sections Revision 4 and Power grid).
Both are signed off from one clean checkout of commit 15013d2 (run record
TopMetal2 space beside wide lines), and releases 1.0, 1.1, 2.0, 2.1, 2.2,
3.0, 3.1 and 3.2 were signed off before them. Kumara-SCC release notes give each
release with its commit, its changes, its release run and its main figures,
and their section RTL freeze gives the outline of each chip. The README
holds the targets against the figures of the current releases.

The RTL of the chip with one engine was frozen at commit 6f4c949 and
changed after the freeze, within the outline fixed then, for the review of
the one-engine design. The RTL of the derivative was frozen at commit
c99db62, and release 3.1 fixed its outline again from the clock-gated
netlist without changing its RTL (section Outline of 3.1).

Still estimates: the fast-corner SRAM windows (the kit ships its fast SRAM
view at -55 C only), and the figures for three engines in Sizes and budgets.
