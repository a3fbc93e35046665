========
Hop ARQ
========

Each direction of the repeater has one hop ARQ unit (module ``rt_arq``):
``u_arq_down`` (``DIRECTION`` 0) receives frames on the uphole hop, stores
their payload in ``u_arq_down_buf`` and sends it on the downhole hop, and
``u_arq_up`` (``DIRECTION`` 1) does the reverse with ``u_arq_up_buf``. A unit
therefore holds the deframer of one hop (``rt_arq_rx``) and the framer of the
other hop (``rt_arq_tx``), and both use the one buffer of that direction. The
deframer and the framer of the same hop sit in different units, so each
deframer passes its hop's state to the framer of the other unit over the hop
bundle (``rxh_*`` out, ``txh_*`` in). Frame format and protocol follow the
implementation plan, sections Frames, Hop ARQ and Tone-map change, with the
decisions of the section Protocol model below. The ports are those of the
instances in ``raintree_core``. The parameter ``DIRECTION`` only names the
instance, since both directions are built alike.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Use
   * - receive bits
     - ``rx_link_up``, ``rx_start``, ``rx_keep``, ``rx_train``, ``rx_cap``,
       ``rx_bits``, ``rx_nbits``, ``rx_valid``, ``rx_ready``, ``rx_end``,
       ``rx_done``, ``rx_crc_ok``
     - deframer, from the per-tone unit of the receiving side
   * - fragments
     - ``frag_valid``, ``frag_index``, ``frag_data``, ``frag_taken``,
       ``frag_apply``, ``frag_map_ack``
     - deframer, to the per-tone unit of the receiving side
   * - hop bundle out
     - ``rxh_*``
     - deframer, to the framer of the same hop in the other unit
   * - transmit bits
     - ``tx_link_up``, ``tx_start``, ``tx_cap``, ``tx_map``, ``tx_map_id``,
       ``tx_map_frag``, ``tx_map_data``, ``tx_bits``, ``tx_valid``,
       ``tx_take``, ``tx_take_n``
     - framer, from the per-tone unit of the sending side
   * - hop bundle in
     - ``txh_*``
     - framer, from the deframer of the same hop
   * - buffer
     - ``buf_en``, ``buf_we``, ``buf_addr``, ``buf_wdata``, ``buf_bm``,
       ``buf_rdata``
     - both
   * - status
     - ``level``, ``full``, ``resent_count``, ``synced``
     - SPI registers and interrupts

CRC
===

The CRC is CRC-32 with the IEEE 802.3 polynomial 0x04C11DB7 in its
non-reflected form, computed on the bit stream in the order sent: the register
starts at all ones, each bit is shifted in at bit 31 (feedback is bit 31 xor the
frame bit, and on feedback the register, shifted left by one, is xored with
0x04C11DB7), and the result is inverted. It covers every bit of the frame
before the CRC field, which is sent most significant bit first. This is the
variant catalogued as CRC-32/BZIP2. Test vectors, with bytes sent most
significant bit first:

.. list-table::
   :header-rows: 1

   * - Bits
     - CRC
   * - ASCII ``123456789``
     - 0xFC891918
   * - ASCII ``raintree``
     - 0x5CAAFA4F
   * - ASCII ``raintree`` followed by the bits 1, 0, 1
     - 0xE557D27F

``rt_crc32`` updates the register by eight bits, or by the single bit
``data[7]`` when ``wide`` is low. Framer and deframer each use one instance.
The bits before the CRC field number C - 32. The header and payload are whole
bytes, and the fill is processed a byte a cycle until fewer than eight of its
bits remain, then a bit a cycle.

Scrambler
=========

Every frame bit is scrambled with the self-synchronizing polynomial
1 + x^-18 + x^-23, after the CRC is formed on the plain bits. The framer sends
``s[i] = d[i] xor s[i-18] xor s[i-23]`` and the deframer recovers
``d[i] = s[i] xor s[i-18] xor s[i-23]``. Each keeps the last 23 line bits as
its history, which runs on from frame to frame. The framer's is set to all
ones at the rise of its ``link_up``. The deframer's follows the line instead:
a pass with ``rx_keep`` high at its ``rx_start`` (a frame received in READY)
adds its bits, and ``rx_train`` (a symbol with an A or B verdict) sets both
histories to all ones and clears the second-pass detection. Both work on chunks: since the nearest tap lies 18
bits back, a chunk of up to eight bits is scrambled or descrambled in one step
from the history alone.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Use
   * - ``scramble_history`` (framer)
     - 23
     - line bits appended to the output register, newest in bit 0
   * - ``line_history`` (deframer)
     - 23
     - history of the map that the pass slices, line bits popped in the pass
   * - ``other_history`` (deframer)
     - 23
     - history of the other map
   * - ``first_failed``, ``second_pass``, ``second_window``
     - 1, 1, 7
     - second-pass detection

A line bit error corrupts three frame bits, i, i + 18 and i + 23. An error in
the last 23 bits of a frame therefore also fails the next frame, and the
frame after that is decoded again.

While a tone-map change is pending, the deframer keeps one history for each
map that it slices with (implementation plan, section Tone-map change). A pass
starts from its map's history and leaves its line bits there, and a frame that
passes its CRC gives its bits to both histories. The ports carry no mark of a
second pass, so the deframer takes an ``rx_start`` within 64 cycles of the
``rx_done`` of a failed pass as its second pass. The per-tone unit starts a
second pass about 15 cycles after ``rx_done`` (after its timing division),
and the first pass of the next symbol comes thousands of cycles later.

Between symbols ``line_history`` holds the current map's history and
``other_history`` the pending map's. A second pass slices the pending map, so
it swaps the two, and a failed second pass swaps them back. A good frame
copies ``line_history`` into ``other_history``. A failed first pass with no
second pass means that no change is pending, and the next first pass then
copies ``line_history`` into ``other_history``, so the pending map's history
follows the current one. After the far end has changed maps, a first pass
with the old map therefore fails without touching the pending map's history,
and the map is adopted with the next frame that arrives intact.

Deframer
========

The deframer takes the bits of a frame in cycles with ``rx_valid`` and
``rx_ready`` into a 17-bit gather register, oldest bit first, and raises
``rx_ready`` while the register holds at most seven bits. Each cycle it
consumes one chunk from the head of the register when enough bits are there:
eight bits, or one bit in the last fill bits before the CRC. The chunk is
descrambled as it leaves the register, so the CRC, the header, the fragment
and the buffer see plain bits. A frame moves through these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Work
   * - ``HEAD``
     - 6 chunks
     - header bytes into ``header``, on a gated clock
   * - ``DECODE_DIFF``
     - 1
     - ``behind`` = rcv_next - seq, ``room`` = 8192 - level, length against
       the capacity
   * - ``DECODE_TAKE``
     - 1
     - bytes to skip (``behind``) and to take, min(length - behind, room), if
       the frame is data and seq <= rcv_next < seq + length
   * - ``BODY``
     - 1 a chunk
     - payload, fill and CRC; the CRC field is compared byte by byte with the
       inverted register
   * - ``FINISH``
     - until ``rx_end``
     - commit or discard, ``rx_done`` the cycle after

The decision to pop a chunk reaches every register of the deframer, so it is
made from two flops: the top bit of the state, which only ``HEAD`` and
``BODY`` have set, and ``chunk_ready``. The chunk flags ``in_crc``
(``data_left`` is zero) and ``wide`` (a whole byte is due), the gather count,
``chunk_ready`` (the count covers the next chunk) and ``rx_ready`` are
registers, each loaded with its value for the next cycle, so the pop and the
count of data bits left never meet in one cycle. New bits are placed behind
the bits held, at the registered count, and the pop then shifts the gather
register by 8 or 1. This gives the same result as popping first, because bits
are only taken while at most seven are held. The assertion ``chunk_flags``
holds the registered flags to the counts that they stand for.

A payload byte that is taken is written at once to the buffer at the
speculative pointer ``spec_ptr``, which starts each frame at the committed
write pointer ``write_ptr``. Only a good frame moves ``write_ptr`` to
``spec_ptr`` and adds the bytes to ``rcv_next`` and to the level, so the bytes
of a bad frame are overwritten by the next one. The room is taken before the
payload and can only grow until the commit, because the framer frees bytes
and nothing else fills the buffer.

A map frame of length 16 is shifted into ``frag_data`` (128 flops on a gated
clock) if no fragment is waiting for ``frag_taken``. A good map frame whose
number differs from the map applied last raises ``frag_valid`` with the
fragment in ``frag_index``; a new number restarts the mask of fragments
received. When the eighth fragment of one number has been taken,
``frag_apply`` pulses for one cycle and the number becomes ``map_applied``.
A map frame that arrives while a fragment still waits is used for its other
fields, and its fragment is dropped.

At the commit of a good frame the deframer also stores the map_ack field for
``frag_map_ack``, and for a SYNC frame sets ``got_sync`` and, only if it has
no valid receive pointer (after its reset), takes ``rcv_next`` from seq. The
cycle after, ``rxh_valid`` pulses with the header fields, when ``rxh_rcv_next``
and ``rxh_got_sync`` already include the frame. The rise of ``rx_link_up``
clears ``got_sync``, the fragment mask and ``map_applied``. A pass with
``rx_keep`` takes no byte, captures no fragment, commits nothing and gives
neither ``rx_crc_ok`` nor ``rxh_valid``, only ``rx_done``. ``rx_done``
follows ``rx_end`` once the bits still gathered (at most 17) are consumed,
well within the 64 cycles of the interface.

Framer
======

The framer keeps the send state of its hop: ``base`` (oldest
unacknowledged byte), ``send`` (next byte to send), ``top`` (end of the bytes
sent), ``base_addr`` (buffer address of ``base``), the Go-Back-N timer and
``running`` (the hop has left SYNC, the ``synced`` output). The hop bundle is
registered at the unit's boundary, since the two units sit at their buffers on
opposite sides of the die. A small sequencer takes one event at a time, so that
no step reads the send state while another writes it:

.. list-table::
   :header-rows: 1

   * - Event
     - Steps
     - Work
   * - link start
     - 1
     - ``running`` low, ``send`` = ``base``, timer cleared
   * - good frame of the hop
     - ``ACK_DIFF``, ``ACK_APPLY``
     - SYNC restart, adoption, acknowledgement, leaving SYNC
   * - ``tx_start``
     - ``FRAME_TIMER``, ``FRAME_DIFF``, ``FRAME_LENGTH``, ``FRAME_HEAD``
     - Go-Back-N timer, length, header fields; waits while the previous frame
       is still generated

From the cycle after ``tx_link_up`` falls to the cycle of its rise, the framer
drops the frame in progress and holds its request, the sequencer's frame
steps, the generator, the reads in flight and the payload words empty. A frame
that a stop cut therefore leaves no bits behind, and the first frame of a link
starts at bit 0 of its symbol.

The differences against ``base`` (``ack_dist``, ``send_dist``, ``top_dist``),
the bytes unsent (level - send_dist), the window room (4096 - send_dist) and the
length are registers recomputed every cycle. A step reads them only after a
step that did not change the send state, so they need no enable. The
acknowledgement number and its flags are sampled in the same cycle as
``ack_dist`` and applied from that sample (see the framer pipeline model).

The unsent bytes (level - send_dist), the window room (4096 - send_dist) and
the payload capacity are formed from registers that are stable in
``FRAME_LENGTH``, and only ``length`` is registered.

The generator then produces one chunk a cycle in frame order: six header bytes,
the payload, the fill and the four CRC bytes. The header is one 48-bit shift
register on a gated clock (``head_fields``): ``FRAME_HEAD`` writes type, seq and
length, the start of the generation writes synced, ack and map_ack, and each
header chunk shifts it by a byte. Each chunk is scrambled into the one-chunk
line register (``line_bits``), which keeps the source selection and the
scrambler away from the output shifters, and from there appended to a 48-bit
output register. ``tx_bits`` shows its ten oldest bits. ``tx_valid`` is high while the register holds ten bits, or all the
bits left in the frame. A chunk is added while the register holds at most 40
bits, which covers the up to seven cycles of single fill bits before the CRC
against the per-tone unit taking 10 bits every 2 cycles. The first bits are
valid after the four sequencer steps and two header bytes, and from then on
the per-tone unit never waits. Payload words are read ahead two deep: one word in ``word_head``
(64 flops on a gated clock) and the next left standing in the output register
of the buffer wrapper, which holds the last word read because a write does
not drive the macro's output (its read enable is low in a write). No read is
requested while a word stands there, and the reads in flight are counted,
since a read returns three cycles after its request through the port
register. The payload of a map frame
is taken byte by byte from ``tx_map_data``, which the per-tone unit holds from
``tx_start`` until the frame is sent.

The chunk source and the CRC start at flops. The flags ``gen_in_crc``,
``gen_wide``, ``gen_in_head`` and ``gen_in_payload`` are registers loaded with
their value for the next chunk, like the chunk flags of the deframer. The
payload byte is taken through two one-hot lane registers, ``word_select``
(8 bits, the lane of ``byte_addr`` in ``word_head``) and ``map_select`` (16
bits, byte payload_left - 1 of ``tx_map_data``), which rotate by one lane with
each payload byte. An encoded lane would drive every multiplexer of the 64-bit
word and the 128-bit fragment. The assertion ``gen_flags`` holds the flags and
both lanes to the counters that they stand for.

The frame request (``tx_cap``, ``tx_map``, map number and fragment) is held
from ``tx_start`` in 20 flops on a gated clock. The header takes ack =
``txh_rcv_next``, synced = ``txh_got_sync`` and map_ack
= ``txh_map_applied`` at the start of the generation. A frame is a map frame
when ``tx_map`` asks for one and the capacity is at least 208 bits, otherwise
SYNC while not ``running``, otherwise data, otherwise idle.

Buffer pointer arithmetic
=========================

The buffer is addressed by byte, 13 bits: byte address a is in word a[12:3],
lane a[2:0], bits 8a[2:0] + 7 to 8a[2:0]. A write sets one lane through the bit
mask, with the byte on every lane of ``buf_wdata``. The byte numbered n on the
sending hop is at address ``base_addr`` + (n - ``base``) mod 8192, and the bytes
held run from ``base_addr`` for ``level`` bytes to ``write_ptr``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - ``level``
     - plus the bytes of each good data frame, minus the bytes freed, in one
       register (both can change in one cycle)
   * - acknowledgement a
     - used from a frame with synced = 1 when 0 < (a - base) mod 2^16 <= top -
       base; frees a - base bytes, ``base_addr`` advances with it, and
       ``send`` moves to a if it was behind
   * - data frame length
     - min(floor((C - 80) / 8), level - (send - base), 4096 - (send - base))
   * - read address
     - ``base_addr`` + (send - base), then consecutive words
   * - deframer room
     - 8192 - level
   * - ``full``
     - level > 8192 - 308, the buffer can no longer take a frame at full load

The port is registered toward the macro, with no logic between the registers
and the wrapper: the byte mask comes from an 8-bit lane register, each bit
driving the eight mask bits of its lane, and the write data is the byte
register on every lane. A read returns in cycle t+3 of its request. A deframer write and a framer read in the same cycle give the port to
the write, and the read is requested again in the next cycle.

A frame can still be reading a byte that an acknowledgement frees (after a
Go-Back-N return, an acknowledgement may free bytes that the frame in progress
carries), and the deframer can overwrite it. Such a byte lies below the
acknowledged number, so the receiver already holds it and drops it; the CRC is
formed on the bits as sent. The framer pipeline model checks this.

Counters
========

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``resent_count``
     - Go-Back-N returns of the framer, 16 bits, wrapping
   * - ``level``
     - bytes held in the buffer, 0 to 8192
   * - ``full``
     - fewer than 308 bytes free
   * - ``synced``
     - the framer's hop has left SYNC

Protocol model
==============

Two Murphi models, run by ``make model`` with rumur (generated C compiled
with -O2 -mcx16, two threads), cover the protocol before and in its pipeline.
Each model has switches for its decisions. The checked model has every switch
on, and the make target also runs each switch off and requires an error.

Message model
-------------

``hop.m`` models one hop with data from end 0 to end 1 and acknowledgements
both ways, scaled down: byte numbers modulo 8, a window of 3 bytes, 4 bytes in
the sending buffer, 2 bytes in the receiving one, frame capacity 1 to 3 bytes
chosen every symbol, a Go-Back-N timeout of 2 symbols, 2 map fragments, map
numbers modulo 2. Time goes in symbols: in each symbol each end receives the
frame sent in the previous symbol and sends one, in either order, and either
frame can be lost. Between symbols the source adds bytes, the receiver forwards
bytes onward, the receiver proposes a tone map, one end is reset (it loses both
buffers, both ends restart the link and the frames in flight are lost), or
both ends retrain without a reset. Frames carry the first byte's place in the
stream, relative to the receiver's next expected byte, so that the model
checks data without storing it. Idle fields are undefined.

It checks:

* every byte is accepted in order and exactly once, except the bytes of a reset
  end's buffers, which are accounted for at the reset;
* a byte is freed only when the receiver holds it;
* a data frame lies within the window around the receiver's pointer, an
  acknowledgement from a synchronized end lies within the sender's window, and
  no data frame reaches an end before the SYNC exchange;
* every frame is sent on a map that the receiver slices with, and every
  accepted fragment belongs to the next map number;
* after loss, resets and loading changes stop (at the smallest capacity), the
  sender's buffer drains, both ends leave SYNC and the map change resolves
  (a liveness property, from every state reached).

The checked model explores 1,945,234 states in about 170 s. With a rule of the
plan in place of each decision it fails as follows:

.. list-table::
   :header-rows: 1

   * - Plan's rule
     - Counterexample
     - Decision
   * - the acknowledgement of every good frame is used
     - the receiver is reset while the sender holds bytes 5 to 7 (numbers
       wrap at 8); its SYNC carries ack = 0, its reset value, which lies in
       the window 5..0, and the sender frees three bytes nobody holds
     - acknowledgements are used only from frames with synced = 1
   * - a received SYNC sets rcv_next to its seq
     - the receiver holds byte 0 but its acknowledgement is lost; both ends
       retrain, the sender's SYNC carries seq = 0 = base, the receiver goes back
       to 0 and takes byte 0 again
     - a receiver that kept its buffer keeps rcv_next; only a receiver without
       a valid pointer (after its reset) takes seq
   * - (with the decision above) the reset end numbers from 0
     - the sender is reset while the receiver expects byte 1; its data from 0
       is behind the receiver, and the receiver's acknowledgement 1 lies outside
       the fresh sender's window
     - an end in SYNC with nothing outstanding (base = top) takes the ack of a
       frame with synced = 1 as its base, send and top
   * - an acknowledgement counts up to the send pointer
     - acknowledgements are lost until the sender returns to base; the
       receiver is 3 bytes ahead, the capacity is 1 byte and the timeout 2
       symbols, so the send pointer never reaches the acknowledgement before
       the next return (liveness violated)
     - acknowledgements count up to top, and one beyond send moves send to it

The last fault is real at the plan's sizes: after eight symbols without an
acknowledgement the sender has sent up to eight frames beyond what it returns
to, and at the start-up loading it resends only 8 x 53 = 424 bytes before the
next return, so a receiver further ahead than that is never acknowledged
again. The decisions above are proposed as changes of the implementation plan,
section Hop ARQ.

Further decisions, which the model shows to be consistent:

* A SYNC frame makes a hop that has left SYNC return to it only when its
  synced bit is 0. In the model a SYNC arrives at a running end only with
  synced = 1, as a late repeat, and it is then used only for its
  acknowledgement.
* The rule of the plan to start SYNC after 8 consecutive good frames with an
  acknowledgement outside the window is not built. With acknowledgements taken
  only from synchronized frames the model shows that such an acknowledgement
  never occurs, so the rule can never fire.
* Map numbers restart at 0 with the link on both ends, with the mask of
  fragments received, so that fragments of an earlier link do not mix with a
  new proposal.

The message model leaves out: frames of an end's earlier link arriving after a
restart (training takes longer than the pipeline), a reset that only one end
notices (a reset always retrains both sides), the contents of map fragments
(a fragment is known by number only), several repeater hops in a row,
capacity changes after loss stops, and sequence spaces or windows larger than
the scaled ones. The link is either up at both ends or restarting, with frames
sent during the other end's training covered by loss.

Framer pipeline model
---------------------

``framer.m`` follows the framer cycle by cycle at the same scale (byte
numbers modulo 8, window 3, buffer 5 bytes): the sequencer steps, the
difference registers recomputed every cycle, the generator reading one
payload byte a cycle or stalling, the deframer writing one speculative byte
and committing at any cycle, good frames of the far end at any time with its
latest receive pointer, and link restarts. Each buffer slot holds the number
of the byte written there. It checks that every byte the frame reads is still
held, or lies below ``base`` (acknowledged, so its content no longer matters),
that no frame runs beyond the bytes held or the window, and that the level
covers the bytes outstanding. It explores 14,578,828 states in about 190 s.

It found one fault in the first RTL: ``ACK_APPLY`` freed ``ack_dist`` bytes,
sampled in ``ACK_DIFF``, but moved ``base`` to the live acknowledgement, so a
second good frame between the two steps moved ``base`` further than the bytes
freed, and the frame then read a held byte that was not there. The hop
bundle's header fields change only during the next frame of the far deframer,
so the case needs two good frames within three cycles, which the per-tone unit
never delivers. The acknowledgement is now sampled with its distance. The
model leaves out the word queue and the port arbitration (a word read is
modelled as byte reads), bad frames, SYNC and map frames.

Verification
============

``make unit-arq`` runs two ``rt_arq`` instances wired as in ``raintree_core``,
with behavioural buffers (read data in cycle t+2) and two neighbour ends
written after the message model. Frames pass bit by bit: a per-tone model takes
framer bits (10 bits every 2 cycles, or at random within that rate) and another
feeds deframer bits (1 to 10 bits at random gaps), with symbols 80 cycles
apart. Every channel carries line bits: each neighbour end scrambles what it
sends and descrambles what it takes. Loss flips one line bit of a frame on
any of the four channels; in the two random loss stretches the flip may fall
in the last 23 bits, elsewhere it does not, so that a model case loses exactly
the frames it names. Each neighbour sends a byte stream and checks the other
in order, exactly once. The bench runs three seeds, and ``arq_tx_tb`` drives
one framer's hop bundle directly.

.. list-table::
   :header-rows: 1

   * - Check
     - Case
   * - sync, start-up loading
     - link start, 40 symbols at 510 bits, both streams
   * - loss and loading changes
     - 300 symbols, 10% loss on all four channels, capacities from 510 to
       2550 changed every 7 symbols, more than 11,000 bytes each way (Raintree-WPR verification, section Hop ARQ unit test)
   * - full buffer
     - 2550 bits uphole, 300 downhole: level within one frame of 8192, payload
       cut to the room, uphole sender retransmits, then drains in order
   * - repeater reset
     - reset in mid-traffic, SYNC on both hops, the reset framer takes up the
       downhole neighbour's pointer, both streams continue
   * - model cases
     - acknowledgement from an unsynchronized end inside the window;
       retrain with acknowledgements lost; Go-Back-N more than 8 x 53 bytes
       behind the receiver; acknowledgement sampled with its distance
   * - tone-map change
     - 8 fragments with one lost and repeated, ``frag_apply`` once, map_ack
       in the frames sent back, a fragment of the applied map ignored; the
       framer's map frames
   * - rates
     - framer never makes the per-tone unit wait; ``rx_done`` within 64
       cycles of ``rx_end``
   * - descrambler recovery
     - a line bit flipped mid-frame fails that frame only; one flipped 5 bits
       before the end fails that frame and the next; the frame after passes
   * - second slicing pass
     - 14 cycles after a failed first pass whose last 23 bits are damaged, a
       clean second pass passes and so does the next symbol; after two failed
       passes whose second one is damaged at its end, the next symbol passes
   * - link start
     - each link start follows an ``rx_train`` pulse, as the far end's last
       B symbol gives; the first frame on each of the four channels after
       each of the four link starts passes
   * - descrambler history against the line
     - a frame taken with ``rx_keep`` gives no ``rx_crc_ok``, fields or
       commit and feeds the next frame's history; ``rx_train`` sets both
       histories to all ones; the rise of ``link_up`` leaves them
   * - structured frames
     - the framers' line bits of SYNC frames, idle frames (both neighbours
       silent) and data frames of all-zero payload (a zero stretch of the
       uphole stream): at least 4 frames each, 45% to 55% ones, no run over
       24 bits
   * - frame model
     - the data frames of the frame vectors, scrambled in a row from a link
       start by the frame model (``scrambled_frames.py``), pass the deframer
       after a retrain

The bench has 42 checks a seed. Without the scrambler in the RTL the bench of
release 1.1, with 34 checks, failed 28 of them on seed 1; the structured
frames then showed 1.0% (SYNC) and 1.4% (idle) ones with runs of 2,517 bits.

The floor of the loss stretch is derived from the resend rules in the
Raintree-WPR verification, section Hop ARQ unit test. Seeds 1 to 500 carry
16,412 to 37,604 bytes a stream, and every check of release 1.1 passed on
them; the seeds were not run again with the history checks of release 1.2.
The unit bench does not pin the resend timer: a framer that returns after 3
frames instead of 8 passed the 34 checks of release 1.1, since it only gains
throughput. This is a listed weakness of the bench.

``make unit-arq-mutants`` builds the bench on RTL with each decision of the
protocol model replaced by the plan's rule, with a wrong CRC polynomial, and
with each scrambler rule broken, and requires a check to fail for each. The
scrambler mutants are a wrong tap, no restart of the scrambler with the
link, no second pass, a second-pass window of 4 cycles, no swap back after a
failed second pass, a good frame's bits not copied into the other map's
history, and the pending map's history not following the current one after a
failed pass with no second pass. The history mutants are the histories set
to all ones again at the link start, ``rx_train`` ignored or leaving the
pending map's history, ``rx_keep`` ignored, a kept pass answering
``rx_crc_ok`` or passing its fields, and a kept pass left out of the history.
A kept pass that writes its payload bytes is not among them: the bytes go
only past the receive pointer and are never committed, so no port shows them.

A reset of the repeater is tested in mid-traffic but not in the first cycle
after its end with a frame starting, and the resets are not tested from a
random start state. A frame shorter than 80 bits is not popped at all, so its
bits do not reach the descrambler history; no loading gives such a frame.

Size
====

``make unit-arq-synth`` synthesizes one instance against the typical
library with the flow's ABC script. The plan estimated 2,300 cells per unit.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Flops
   * - ``rt_arq`` (one instance)
     - 6,944
     - 1,084
   * - deframer ``rt_arq_rx`` alone
     - 2,351
     - 462
   * - framer ``rt_arq_tx`` alone
     - 4,419
     - 580
   * - ``rt_arq`` with the scrambler taken out
     - 6,298
     - 974

The first version of the unit, without a scrambler, had 6,712 cells and 1,058
flops. The changes below took 414 cells and 84 flops out of it, and the
scrambler with its second-pass rule put 519 cells and 78 flops back. The
registers that decide the pops a cycle ahead (see Timing) then added 127 cells
and 32 flops. The figure without the scrambler was taken before them.

.. list-table::
   :header-rows: 1

   * - Change
     - Flops
   * - next payload word left in the wrapper's output register instead of a
       second word register
     - -64
   * - header fields in one byte shift register on a gated clock, in place of
       six field registers and a 6:1 byte selection
     - 0
   * - unsent bytes, window room and payload capacity formed from stable
       registers instead of registered
     - -36
   * - frame request on a gated clock, without hold multiplexers
     - 0
   * - byte mask from a lane register (no decoder after the port registers)
     - +5
   * - line register between the chunk and the output shifters, for timing
     - +10
   * - scrambler (23) and descrambler with second-pass state (55)
     - +78
   * - deframer chunk flags, ``chunk_ready`` and ``rx_ready`` on flops
     - +4
   * - framer chunk flags on flops (4), one-hot map lane (16) and word lane
       (8)
     - +28

The rest of the size is storage and its selection, which the protocol needs:
the 128-bit fragment register, the 64-bit payload word and its lane
selection, the 16-way byte selection of the map payload, the 48-bit output
register with its two shifters and the two CRC trees. Taken out one at a time
from the first version, the take shifter accounted for about 530 cells, the
append shifter 280, the map byte selection 246, the lane selection 219 and
each CRC tree 170. The 48 bits of the output register are set by the single
fill bits before the CRC, which the output register must bridge at 10 bits
every 2 cycles.

One CRC tree shared by the framer and the deframer saved about 130 cells, but
was not kept. With the framer first, its fire condition reached the deframer's
pops and from there the buffer port and the framer's read counters, which left
0.40 ns of placed slack. With the deframer first, the framer starved the
per-tone model in the bench (7 checks failed).

Timing
======

``make unit-arq-place`` maps the unit like the flow (slow library, the flow's
ABC script and cell exclusions), places it alone at 50% utilization (placement
density 0.60), repairs it and times it with placement parasitics at the slow
corner: 9.708 ns, 0.3 ns setup uncertainty and 5% derates, with the budgets of
``unit.sdc`` at the ports. It also checks that every output toward the buffer
wrapper comes from a flop, through repair buffers at most.

.. list-table::
   :header-rows: 1

   * - Figure
     - First version
     - Pop from the counters
     - Now
   * - worst setup slack
     - +1.636 ns
     - +2.054 ns
     - +2.557 ns
   * - worst hold slack (ideal clock)
     - +0.227 ns
     - +0.230 ns
     - +0.228 ns
   * - outputs to the wrapper not from a flop
     - 64 (``buf_bm``)
     - 0 of 140
     - 0 of 140
   * - cells mapped to the slow library, and buffers added by repair
     - 7,382 and 451
     - 7,488 and 473
     - 7,683 and 492
   * - flops
     -
     - 1,052
     - 1,084

In the chip the deframer's pop reaches its registers over far longer wires
than in the unit alone, so the unit must keep a wide margin on these paths.
When the pop was decided from ``data_left`` and the gather count, the path
from ``data_left`` through the pop and the append shifter into ``gather`` took
33 cells, eight of them buffers. The summary of ``make
unit-arq-place`` gives the worst slack into each register group below, from
flops and from the input ports.

.. list-table::
   :header-rows: 1

   * - Registers
     - Pop from the counters
     - Now
   * - ``u_rx.gather``
     - +2.920 ns
     - +4.807 ns
   * - ``u_rx.gather_count``
     - +3.146 ns
     - +6.306 ns
   * - ``u_rx.chunk_ready``
     - (none)
     - +6.164 ns
   * - ``u_rx.line_history``
     - +3.343 ns
     - +4.650 ns
   * - ``u_rx.crc``
     - +3.482 ns
     - +4.816 ns
   * - ``u_rx.data_left``
     - +3.842 ns
     - +6.878 ns
   * - ``u_tx.gen_crc``
     - +2.396 ns
     - +3.215 ns
   * - ``u_tx.scramble_history``
     - +3.999 ns
     - +4.586 ns

The figures are from flops. From the input ports the deframer keeps at least
+3.815 ns, on the path from ``rx_valid`` (3 ns budget) into ``chunk_ready``.
The figures move by up to 1.5 ns between netlists whose RTL for that part is
the same, because the flattened unit is mapped afresh each time. With only the
deframer changed, ``u_tx.gen_crc`` fell to +0.849 ns, so the framer's chunk
flags and lanes were moved onto flops as well. The worst path of the unit runs
from ``send_dist`` into the frame ``length`` of the framer, and the worst path
to the wrapper (``buf_wdata`` with a 3 ns output budget) has 5.3 ns of slack.
These are stand-alone figures with an ideal clock, not from the flow.
