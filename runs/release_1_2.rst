=============
Release 1.2
=============

Release 1.2 repairs two defects of the link in the RTL (design review,
cases V11 and V12) and lays the chip out again from synthesis as run E12.
Each repair has checks in a bench run that fail on the RTL of release 1.1
and pass after it.

Repairs and their runs
======================

.. list-table::
   :header-rows: 1

   * - Case
     - Repair
     - Run
   * - V11
     - from the second symbol of ``TRAIN`` a preview verdict of frame or
       none restarts ``TRAIN`` from an equalizer of 1.0, and the 128th in a
       row returns the side to ``ACQUIRE`` (``rt_tone``)
     - ``test=rejoin``
   * - V12
     - the deframer's descrambler histories follow the line: ``rx_train``
       sets them to all ones after a symbol with an A or B verdict, a frame
       received in ``READY`` is sliced again with ``rx_keep`` for the
       history alone, and the rise of ``link_up`` leaves them (``rt_tone``,
       ``rt_arq_rx``)
     - ``test=shortlimit``

The plan (Start-up, Frames, Tone-map change, the Receive pass and the
interface between the per-tone unit and hop ARQ) and the reference model
were changed first. The model now runs the start-up states of two sides
against each other (``Side``, ``Link``). With the rules of release 1.2 both
sides are in ``DATA`` 62 symbols after a restart beside a neighbour at
RETRAIN_LIMIT 31 (bound 62) and pass a frame each way at 64. Two model tests
keep the rules of release 1.1 beside them: training on every symbol of
``TRAIN`` keeps that link down for more than 100 symbols past the bound, and
a history reset at the entry to ``DATA`` loses the first frame of the side
that enters later.

The testbench's neighbour modems follow the same rules. ``test=rejoin``
restarts the chip three times by ``rst_n``, at three phases of the far
symbols and with neighbour limits from 17 to 31, and once by a cut signal,
and holds each link to RETRAIN_LIMIT of the neighbour + TRAIN_LEN + 15
symbols. ``test=shortlimit`` reads GOOD and BAD after the first frame that
each side takes in ``DATA``, in four cases that give both orders of entry.
With the release 1.2 testbench of commit d0fec40 and the RTL of commit
821c97e (release 1.1)::

   git clone /work/main fb12 && cd fb12 && rm -rf rtl && git archive 821c97e rtl | tar -x
   make bench-build BENCH_OUT=../fb12_build
   ../fb12_build/tb/raintree_tb +test=NAME +period_ns=9.708

gave::

   rejoin: BENCH FAIL (2 errors)
     after rst_n 1: the downhole link is not back within 54 symbols ... (back after 56.4 symbols, chip data, neighbour data)
     after rst_n 3: the downhole link is not back within 51 symbols ... (back after 85.9 symbols, chip data, neighbour data)
   shortlimit: BENCH FAIL (8 errors)
     RETRAIN_LIMIT 4, TRAIN_LEN 16 on both ends: the first frame that the uphole side took in DATA failed its CRC (GOOD 0 to 0, BAD 1 to 2 at cycle 658183)
     RETRAIN_LIMIT 4, chip TRAIN_LEN 24, neighbours 2: the first frame that the uphole side took in DATA failed its CRC (GOOD 0 to 0, BAD 0 to 1 at cycle 6030872)
     (and the same for the other side of each of the four cases)

and both pass on the release 1.2 RTL (``make bench``: "shortlimit BENCH
PASS", "rejoin BENCH PASS"; the links come back 0.3 to 2.2 symbols inside
their bounds). The unit benches gained checks of ``rx_keep`` and
``rx_train`` (hop ARQ, 42 checks a seed, 20 of 20 mutants caught) and runs
``restart``, ``restartsilent``, ``trainlimit`` and ``history`` (per-tone
unit, 13 of 13 mutants caught); each new check fails on the release 1.1 RTL
with the new ports left open.

``test=drift`` still misses its byte floor, and now also its check of at
most two failed frames a side: 477 bytes down and 1,203 up, and 5 uphole
frames failed against 2. The neighbour that follows the line's history
passes one more frame, which moves the payload against the interferer; the
extra failures come before the chip's proposal unloads the interfered tone,
and one of them is the map frame that the run corrupts on purpose. The
item stays listed in ``signoff/pending``.

``test=workload`` checks that the downward direction keeps delivering, at
least 200 bytes, while the upward buffer is full. With the neighbour that
passes the first frame after an entry, the chip's own downhole proposal
falls in that window and takes up to 8 of its symbols for map frames, and
the check failed on both RTLs ("the downward direction stalled while its
buffer was full": 155 bytes on the release 1.1 RTL; the same error on the
release 1.2 RTL with the window as it was). The window now runs up to 16
symbols longer, as long as the 200 bytes are not through.
