================
Transform engine
================

The transform engine ``u_fft`` (module ``rt_fft``) runs the forward and
inverse 512-point real transforms of the implementation plan, section
Transform engine arithmetic, in place in the four two-port buffers. It has
one radix-2 butterfly with a complex multiplier that sums two 17 by 16 bit
products in one carry-save tree, a quarter-wave twiddle ROM, three copies of one address
sequence and a round-robin scheduler. It is placed in the center corridor.
Every signal to and from a buffer passes a register at the buffer and a
register halfway.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``rt_fft_sequence``
     - ``u_read_sequence``, ``u_data_sequence``, ``u_write_sequence``
     - stage, slot and phase counters, word address, twiddle index, slot flags
   * - ``rt_fft_butterfly``
     - ``u_butterfly``
     - pre-add, complex product, post-add, saturation, write data
   * - ``rt_fft_twiddle``
     - ``u_butterfly.u_rom``
     - 129 by 15 bit quarter-wave ROM, generated
   * - ``rt_fft_port``
     - ``u_up_rx_port``, ``u_dn_rx_port``, ``u_up_tx_port``, ``u_dn_tx_port``
     - registers at one buffer, claim register, port enable gating

Schedule
========

The scheduler takes one request at a time. Among the raised ``req`` bits it
grants the first after the requester served last, in the order 0, 1, 2, 3,
and latches ``half``. Requesters 0 and 1 get the forward transform and 2 and
3 the inverse. It raises ``done`` of the requester for one cycle when the
last write has reached the buffer port, and accepts no request in that
cycle.

A transform is nine stages. The forward transform runs radix stages 0 to 7
and then the split stage, and the inverse runs the split stage and then
radix stages 7 to 0. A radix stage has 128 butterflies. The split stage has
129: k = 1 to 127 read two words, and k = 0 and k = 128 read one word twice
and write it once. A butterfly reads its first and second word on port B in
two consecutive cycles and writes them on port A twelve cycles later, in the
same order. A stage occupies the read port for 256 cycles (258 in the split
stage), and 12 idle cycles follow it.

.. list-table:: Addresses of stage s, slot j
   :header-rows: 1

   * - Stage
     - First word
     - Second word
     - Twiddle index k (of 512)
   * - radix s
     - j with a 0 inserted at bit 7-s
     - the same with a 1 at bit 7-s
     - 2 ((j mod 2^(7-s)) << s)
   * - split, k = j
     - rev8(k)
     - rev8(256-k)
     - k

The word address on the port is ``{half, word}``.

Pipeline
========

Cycles below are counted from the cycle in which the first word of a
butterfly arrives at the datapath (c0). All registers of the engine except the
scheduler, the claim registers and the read data path stop together during a
freeze, so these offsets hold in every case.

.. list-table:: One butterfly
   :header-rows: 1

   * - Cycle
     - Step
   * - c-7
     - the read sequence presents the first address
   * - c-6, c-5
     - engine read register, halfway register
   * - c-4, c-3
     - buffer register: the first and the second word are read on port B
   * - c-1
     - first word in the buffer's read data register; the cosine address is formed and registered
   * - c0
     - first word in the halfway read data register; cosine read from the ROM
   * - c1
     - second word; pre-add into the product operands; sine read from the ROM;
       the twiddle factors of c2 booth-coded into the multiplier's code registers
   * - c2
     - xr wr - xi wi and the rounding constant reduced to four rows; the
       twiddle factors of c3 in the code registers
   * - c3
     - xr wi + xi wr reduced to four rows; real part added, rounded, saturated
   * - c4
     - imaginary part added, rounded, saturated, and the two parts swapped
       for the inverse split
   * - c5
     - post-add, halving, saturation of both results
   * - c6, c7
     - first and second result in the engine write register
   * - c8, c9
     - the first and the second result are written on port A

Both products of a part are formed as one sum. Each twiddle factor gives
eight radix-4 booth digits, and the 16 booth terms, the rounding constant and
the ones that complete the negated terms make 17 rows of 34 bits, which a
tree of 3:2 carry-save adders reduces by three rows to two at each level.
Four levels fall in the multiply cycle and four rows are registered. The last
two levels, the carry-propagate add, the rounding shift and the saturation
fall in the next cycle. The second product takes the negated sine in c2, so
both sums are additions. The twiddle factor of each product is selected and
booth-coded into a register of its own in the cycle before it is used, so no
multiplexer, decode or phase register load lies ahead of the tree. Operands that must stay for two cycles are
held in registers on two clock gates that open in even or odd cycles only.

Controls that reach wide parts of the datapath are registered close to their
loads. The pre-add mode and the k = 0 case of the inverse split are decoded a
cycle ahead into registers of the butterfly. The scheduler's current
requester is copied, one cycle after it is granted, into one register for
each halfway read data register and one for the butterfly, and these copies
are kept apart in synthesis. The halfway read data register of the side that
is not being transformed holds zero, so the engine joins the two sides with an
OR instead of a multiplexer.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
   * - ``u_gate_run``
     - a transform is running
     - read data registers at the buffers, halfway and at the engine
   * - ``u_gate_core``
     - running and no freeze
     - sequences, access registers, halfway and buffer access registers, pipeline
   * - ``u_gate_even``
     - as core, in even cycles
     - first word, cosine, both parts of the product as the post-add takes them
   * - ``u_gate_odd``
     - as core, in odd cycles
     - product operands, twiddle, real part of the product, post-add operands and controls, second result

Arithmetic
==========

The engine computes the arithmetic of the implementation plan, section
Transform engine arithmetic, bit for bit as the project's reference model
does. Where the plan leaves a choice open, the engine makes these choices:

* A complex product is rounded once to a 16-bit value and saturates to 16
  bits. A product that is halved (the second output of a scaled forward radix
  stage, and o of the inverse split stage) takes the halving into its one
  rounding: it adds 2^15 and shifts by 16.
* e and o of both split stages are rounded once and saturate to 16 bits.
* The differences a - b of the forward radix stage and X[k] - conj(X[256-k]) of
  the inverse split stage enter the product at 17 bits.
* In the forward split stage, o = ((Ai + Bi) / 2, (Br - Ar) / 2), each
  rounded once after its sum is formed, and the imaginary part of X[256-k]
  is pi - ei.
* The sequence marks forward radix stages 0, 3, 5 and 7 and inverse radix
  stages 6 to 0 as scaled, and never a split stage. The butterfly halves both
  outputs of a scaled stage and neither output of a split stage beyond its
  e and o.

Twiddle storage
===============

The ROM holds Q[i] = round(32767 sin(2 pi i / 512)) for i = 0 to 128. It is a
case statement written by its generator in the unit test directory. One value
is read a cycle: the cosine in c0 and the sine in c1. For a twiddle index k
(0 to 255):

.. list-table::
   :header-rows: 1

   * - k
     - cos
     - sin
   * - 0 to 128
     - Q[128 - k]
     - Q[k]
   * - 129 to 255
     - -Q[k - 128]
     - Q[256 - k]

The forward transform uses exp(-j 2 pi k / 512), so its sine is negated; the
inverse uses it as read.

Claims
======

A claim of the line interface in cycle t-1 is registered in the claiming
buffer's port register (``claimed``), which is high in cycle t. In that cycle
the port register gates both enables of that buffer, so the engine makes no
access on either port. If the buffer is the one being transformed, the same
register freezes the engine through ``u_gate_core``. Every access then lands
one cycle later than it would have, beginning with the held one in cycle t+1.
Claims of other buffers have no effect.

The read data registers run through the freeze, because the buffer's read
data cannot wait. The four reads that were in flight at cycle t arrive one
cycle ahead of the frozen engine. For the four cycles after a freeze the
operand is therefore taken from ``late_data``, a copy of the read data one cycle
old. The select of that multiplexer is registered in four copies, one for
each byte of the operand, so that no buffer chain lies ahead of the pre-add.
This covers one freeze in any five cycles, which an RTL assertion holds.
The plan allows at most one claim every 80 cycles.

A transform takes one extra cycle for each claim of its buffer.

Access order
============

Take the port cycles of one stage from 0, with L = 256 for a radix stage and
L = 258 for the split stage. The butterfly in slot j reads its words in cycles
2j and 2j+1 and writes them in cycles 2j+12 and 2j+13. A word w read in
cycle r(w) of a stage is written in cycle r(w) + 12 of the same stage. The
next stage starts reading in cycle L + 12.

The proof assumes no freeze first.

#. Within one stage every word is read once, except the single words of
   k = 0 and k = 128, which are read in two consecutive cycles and written
   once, 12 cycles after the first read.
#. Stage s+1 reads no word before stage s has written it. Every read of
   stage s+1 is in cycle L + 12 or later. Every write of stage s is in cycle
   L + 11 or earlier, since the last read is in cycle L - 1. A write takes
   effect at the edge that ends its cycle, so the read one cycle later sees
   it.
#. No address is read and written in one cycle. A write in cycle c belongs to
   the word read in cycle c - 12. If that read was in the same stage, the word
   read in cycle c is a different word by step 1 (for the single words, the
   reads in cycles c and c - 12 belong to slots six apart). If it was in the
   previous stage, the read in cycle c of the same word would contradict
   step 2.
#. Stage s+1 writes no word before stage s has read it, since its writes come
   after its own reads.

A freeze stops every access register and the sequences for one cycle and
blanks both ports of the frozen buffer in that cycle. The port cycles of all
later accesses grow by one and their order is kept, so steps 1 to 4 hold with
the freezes left out of the count. In the blanked cycle there is no access.
The ``no_collision`` assertion in ``rt_fft_port`` checks step 3 at every
buffer.

Cycle count
===========

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - request seen to first read address
     - 2
   * - read sequence: 8 stages of 268 and 258 for the split stage
     - 2,402
   * - write lag behind the reads
     - 12
   * - last write through the halfway and buffer registers
     - 3
   * - drain flag and done
     - 2
   * - total, request to done, without claims
     - 2,421

Four requests raised together end 9,684 cycles later, plus one cycle for each
claim of the buffer being transformed.

Verification and results
========================

The unit test (``make unit-fft``) runs the engine in Verilator against a
behavioural model of the buffers with the two-cycle read latency, a line
interface that claims its ports, and a bit-exact reference written from the
plan. It also checks that reference against the project model. Every word of
all four buffers is compared after each case.

.. list-table:: Unit test cases
   :header-rows: 1

   * - Case
     - Content
   * - sequential
     - one request at a time, no claims, cycles per transform
   * - together_quiet
     - four requests in one cycle, no claims, cycles until the last done
   * - together
     - four requests in one cycle, claims every 80 to 120 cycles on all four ports
   * - rotation
     - requests while another runs, round-robin order 1, 3, 0, 2
   * - extremes
     - words of 0x7FFF, 0x8000, 0x8001, 0 and 0xFFFF, with claims
   * - claims_every_80
     - a claim every 80 cycles on all four ports
   * - reset_mid_transform
     - reset in mid-transform, requests in the first cycle after it ends
   * - claims_dense
     - a claim every 5 to 9 cycles on all four ports
   * - full_load
     - two full-load loopback symbols of the model, stored with RX_SHIFT 3,
       whose partial sums are among the largest of a clean line, with claims.
       Every part of tones 1 to 255 must lie within G[10] / 2 = 78 LSB of
       the point sent, half the way to a 10-bit decision.

The bench checks that the engine never enables a claimed port in the claimed
cycle, that no buffer is read and written at one address in one cycle, that
the line's own reads return its data, and that every ``done`` lasts one cycle.

.. list-table:: Results
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - cycles per transform
     - 2,421 (2,445 with 24 claims)
     - unit test
   * - four requests in one cycle, last done
     - 9,684
     - unit test
   * - cells, flow's abc script, typical library
     - 7,276, of which 909 flip-flops and 4 clock gates
     - ``make unit-fft-synth``
   * - worst setup slack, slow corner, ideal wires, as synthesized
     - +3.49 ns (product swap select through the post-add to the write data)
     - ``make unit-fft-synth``
   * - worst setup slack, slow corner, ideal wires, after buffering
     - +3.49 ns (product swap select through the post-add to the write data)
     - ``make unit-fft-synth``
   * - claim register to clock gate enable
     - +8.20 ns
     - ``make unit-fft-synth``

These timing figures leave out wires. The claim path and the paths through
the halfway registers each cross about 400 um of the die.

In the placed chip the multiply cycle of the earlier engine, which formed
four 17 by 8 bit partial products with their carry-propagate adds, missed by
0.39 ns on 11 endpoints. The engine was therefore also placed alone: the
netlist synthesized against the slow library, in a square at 50% with
``repair_design``, at the slow corner with 0.3 ns of uncertainty and 5%
derates on cells and wires. The worst slack into each stage's registers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Partial products
     - Carry-save rows
   * - multiply (into the registered products)
     - +2.67 ns
     - +4.03 ns
   * - product sum (into the rounded products)
     - +2.82 ns
     - +2.64 ns
   * - post-add (into the write data)
     - +1.90 ns
     - +2.81 ns
   * - pre-add (into the product operands)
     - +1.68 ns
     - +1.50 ns
   * - cells, slow library
     - 9,423
     - 8,008

The pre-add path runs from the late operand select through the pre-add and
now sets the unit's worst slack alone. With a single select register, three
placements of intermediate versions, whose pre-add logic was the same, gave
+0.87 to +1.72 ns for it, so its figure moves with the placement. The four
select copies gave +1.50 ns in the one placement made with them.
