# Raintree-WPR

Raintree-WPR is a wired-pipe repeater modem for a networked drill string, in
IHP SG13G2 at 103 MHz. It regenerates the link between the inductive couplers
above and below a repeater sub: each side runs full-duplex DMT (512-point real
transform, 255 tones, 544 samples a symbol) with an echo canceller, a shared
transform engine serves both sides, per-tone units equalize, slice and adapt
the tone maps, and hop ARQ with CRC-32 and a store-forward buffer per
direction carries the frames on. An SPI register port, memory BIST of the
eight SRAM macros and an IEEE 1149.1 TAP complete the chip, which has 82 pads.

![finished chip, run E14](runs/layout.png)

The layout of release 1.4 (run E18) after its detailed routing and first
ECO round, not finished: `runs/layout_e18_eco1.png`.

## Release 1.4

Release 1.4 repairs two defects of the link start-up beside an echo that the
canceller has not yet learned (record `runs/release_1_4.rst`, release notes
`doc/release.rst`). The plan and the reference model were changed first,
and each repair has checks in a bench run that fail on the RTL before it:

| Design review case | Repair | Bench part (run) | Fails on |
|---|---|---|---|
| V16 | the first symbol of every run of TRAIN must be the far end's training alone: the steps of the sectors of Z turned back by the far end's training point, summed over the tones, reach 246 squared | `echostart` (`test=maplost+echostart`) | release 1.3 (ca8491a) |
| V17 | training patterns in ACQUIRE and TRAIN (A A B B facing uphole, A B facing downhole) keep the far end's repeated training out of the canceller's estimate; READY counts a B received as the third of three equal verdicts and inverts on three A; acquisition takes windows within 2 samples | `echostart` at 24 and 40 taps, `ownecho` | b080d79 |

Beside an echo of 376 LSB rms at ECHO_SHIFT 0x22 and 24 taps, a side starts
its run once the canceller has learned the echo: the links come up 99 to
116 symbols after power-up with the far end training from power-up (bound
194), 67.4 and 69.4 symbols after a far end that starts after 38 silent
symbols and 76.0 symbols after the start in `ownecho` (bound 80 for both),
and each first entry to DATA holds with its frames and byte floors (bench at
commit 5168856, the RTL of 51d717e). At 40 taps the downhole side fails 22
to 25 of its first 40 frames at five of nine phases and misses the upward
byte floor at two (414 and 744 bytes against 1,000), and `ownecho` comes up
80.5 symbols after the start; both are listed misses of the project's own
bench, whose 40-tap build lies outside the sign-off tool. The repairs of releases 1.1 to 1.3 (V5 to V15) and their bench parts
are kept, and the recovery bound is unchanged (`FIGURE rejoin_reset_symbols
62`).

## Targets and results

Only `signoff run` with the verdict SIGNOFF PASS signs the design off. The
design is **not signed off**. The last finished and signed-off layout is run
**E14**, the layout of release 1.3: a clean checkout of commit 15e19ba built
at 10 threads from synthesis to the merged stream, then `make signoff
THREADS=12 SIGNOFF_ARGS="-j 12 --record"` on that build at commit 9cff45e.
The commits after 15e19ba change the RTL (87e2775 to 51d717e: the check of
the far end's training, the training patterns with the row of verdicts, the
acquisition tolerance and the clearing of the inversion), the testbench, the
unit tests, the model, the documents and `signoff/pending`. The RTL of
release 1.4 has not been laid out to the merged stream and signed off: run
E18, a clean checkout of 51d717e, was routed and then stopped in its
second ECO round (run record "Release 1.4"). The layout figures below are therefore those of
E14 and stand for the RTL of 15e19ba; the rows of the bench, the model and
the unit tests are those of the last commit.

E14's verdict:

    SIGNOFF OPEN raintree (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

On E14 every open group failed only on its listed items: `bench` and
`gatesim` on `test=drift`, `coverage` and `mutants` (which need every run to
pass), `electrical` on the `tap_tdo` pad's load (10.25 pF against the 10 pF
range of every tri-state pad of the kit) and `routing` on its top-layer
item, a tool item (below). Of the own checks on the E14 build, check-cells
failed (86,770 placed cells, 6.1% over the plan's corrected 81,809 against
5%, listed), check-ir passed (0.844% at 1.25 times the workload's power),
check-clock-slew has no recorded verdict (it had not ended when that build
was lost), and the others passed.

| Target | Result | Run | Status |
|---|---|---|---|
| core clock 103 MHz (9.708 ns), slow corner with max RC, 5% OCV, 0.3 ns uncertainty | setup +0.068 ns in mission and BIST mode, +1.012 ns in scan mode; the flow's own last figure +0.068 ns | E14 (9cff45e) | met |
| hold, recovery and removal at every corner, every mode | `slack` 63 of 63 items pass; hold +0.029 ns | E14 (9cff45e) | met |
| port budgets, constraints, exceptions, crossings | `sdc` 31 of 31, `constrained` 26 of 26, `exceptions` 3 of 3, `crossings` 21 of 21 | E14 (9cff45e) | closed |
| equivalence of the final netlist | `equiv` 6 of 6 items pass | E14 (9cff45e) | closed |
| clock tree | `clocks` 30 of 30 items pass; latest branch 5.11 ns at the tree stage, every branch within 0.12 ns of it after balancing | E14 (9cff45e) | closed; the insertion delay of about half the period stands (balance to the latest gated branch) |
| macro clocks 0.5 to 0.6 ns ahead of their registers | `macros` 15 of 15 items pass | E14 (9cff45e) | closed |
| slew, capacitance, fanout | every pin within its limit but the `tap_tdo` pad, 10.25 pF against its 10 pF tables; `electrical` 19 of 28 items pass, the other 9 are that pad in each mode and corner | E14 (9cff45e) | open, listed |
| antenna | `antenna` passes | E14 (9cff45e) | closed |
| about 33,000 placed cells | 86,770 (2.63 times the estimate), 6.1% over the plan's corrected 81,809 (own check, limit 5%): the own check fails | E14 (9cff45e) | missed, listed |
| core utilization 53%, square die, keep-out 350 x 350 um | die 2,993.76 um square (the frozen outline); `goals` 3 of 3 pass; floorplan check 118 passed and one listed item: the whole core's utilization with scan flops is 54.30% on E14 and 55.94% on E18's placement of the release 1.4 RTL, against 53% +- 1, since the die stays at the frozen outline and the repairs' logic adds cells | E14 (9cff45e); E18 placement (51d717e) | open, listed |
| 82 pads, signals on Metal1 to Metal5 | the sign-off routing check counts the 66 port nets on the bond pads' TopMetal2 (signoff 1.6d, tried again on E14); the own check finds no signal wire or via above Metal5 outside the pad cells (0 signal shapes) | E14 (9cff45e) | listed as a tool item |
| LVS | `lvs` 26 of 26 items pass | E14 (9cff45e) | closed |
| DRC | `drc` 3 of 3 items pass (the deck with the kit's extra rules and density) | E14 (9cff45e) | closed |
| RTL check of the final netlist | `rtl` 6 of 6 items pass | E14 (9cff45e) | closed |
| spare cells, decap | farthest flop 128.6 um from a spare cluster, decap in 92.1% of the free sites (own check) | E14 (9cff45e) | closed |
| 24 scan chains, shift through every chain | chains balanced, every chain shifts on the final netlist, none ends on a synchronizer's first stage (own checks) | E14 (9cff45e) | closed |
| symbol every 21,760 cycles, 2,550 bits a symbol | `FIGURE symbol_cycles 21760`, `FIGURE symbol_bits 2550` | E14 (9cff45e) | closed |
| link start-up at training steps 1 to 7, beside a silent far end, beside the side's own echo, and after a restart beside a neighbour in DATA | `test=latestart+trainstep`, `test=strongtone+silence`, `test=farphase+ownecho` (links up 76 symbols after the neighbours' start, bound 80), `test=maplost+echostart` (24 taps: up 101 to 116 symbols after power-up, bound 194, and 68 to 70 after a late start, bound 80), `test=rejoin` (`FIGURE rejoin_reset_symbols 62`) and `test=shortlimit` pass on the RTL; in the 40-tap build `echostart` misses the downhole side's first frames at five of nine phases and `ownecho` comes up after 80.5 symbols | bench at 5168856 | met at 24 taps; missed at 40 taps (listed) |
| testbench | eleven of the twelve runs of the sign-off bench pass on the RTL; `test=drift` misses its byte floor (314 bytes down against 800) and its limit of two failed frames (7); the 40-tap build's `echostart` and `ownecho` miss (above) | bench at 5168856 | open, listed |
| gate-level simulation, memory BIST | `gatesim` 22 of 24 items pass on the synthesized and final netlists, memory BIST (`test=registers+tap+mbist`) and the own-echo part included; `test=drift` misses as on the RTL | E14 (9cff45e) | open, listed; the netlists of release 1.4 have not been simulated |
| IR drop at 1.25 times the workload's power | `power` and `ir` pass: 67.2 mW in the full-load window, static drop 0.67% on VDD and 0.57% on VSS at the workload's power; 0.84% on VDD and 0.71% on VSS at 1.25 times (own check, limit 2%) | E14 (9cff45e) | closed |
| coverage, mutants | not measured: both need every run to pass; release 1.0 gave 27 of 30 and 20 of 20 (run E10) | E14 (9cff45e) | open, listed |

E14 needed no ECO script or patch outside the flow, and the tree holds
none. Of the RTL after 15e19ba, run E15 (34b4c6a) reached the merged stream
but its build was lost before its final figures or a sign-off were recorded,
and runs E16 (the RTL of 1dac861) and E17 (accaae5) were stopped when the
RTL changed again (run record "Release 1.4").

The design review table, with the test of each finding, is in
`doc/design_review.rst`.

Earlier layouts: E14 (commit 15e19ba, signed off at 9cff45e, release 1.3,
record `runs/release_1_3.rst`); E12 (commit 475d6fb, signed off at d3ec0ce, release 1.2)
gave SIGNOFF OPEN on the same open items (record `runs/release_1_2.rst`);
E11 (commit 92322ba, release 1.1) the same (record `runs/release_1_1.rst`);
E10 (commit dab5660, release 1.0) gave SIGNOFF OPEN with only the `tap_tdo`
load and the routing tool item open (record `runs/release_run.rst`); the
closure runs E1 to E9 are in the records under `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the chip (`raintree_chip`, with the pads and `u_core`) |
| `tb/` | the self-checking top-level testbench (neighbour modems, channel, SPI and TAP hosts) |
| `model/` | the bit-accurate reference model (Python) and the Murphi protocol models |
| `tests/` | unit tests, generated test vectors (`tests/cases/`), models of kit cells for the project's own simulations, inputs of the own checks |
| `constraints/` | one SDC per mode: `func`, `scan`, `bist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings |
| `scripts/` | the project's own checks (floorplan, keep-out, pad sides and scan targets, scan shift, four-state reset, placed cells, IR at 1.25 times the workload, spare cells and decap, TopMetal2 spacing, clock-pin slew, no signal above Metal5), the pad table's generator and a survey of the kit's output pads against the board load |
| `signoff/` | the sign-off configuration with its fragments (crossings and inserted scan, pad pins, coverage exclusions), the locked limits and the list of open items (`signoff/pending`) |
| `doc/` | the specification (plan), the interface, the integration notes with the hand-off views, the pad order and bonding table, the floorplan, the back end, the unit chapters, the test plan and the design review |
| `runs/` | the runs table (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`, written by `signoff run --record`), the layout pictures and a record of each run that decided something |

## Tools

The machine's tools are used where they are installed: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. The
project's sign-off is the machine's `signoff` command; only its verdict
SIGNOFF PASS signs the design off. `make model` also needs rumur (Debian
package `rumur`). CI installs pytest and NumPy where they are missing.

## Test command

```
make ci
```

runs `signoff run signoff/raintree.toml --only lock,design,bench,coverage,mutants`,
the model's tests, the flow through placement (synthesis, floorplan with pads
and macros, scan, power grid, placement), `signoff run --early` on the placed
database, and the floorplan and scan check (`make check`). From a clean
clone with an empty environment (PATH `/usr/local/bin:/usr/bin:/bin`) and an
empty HOME, `.ci/run` passed at commit 2f182ca in 22.6 minutes on 8 threads
(at d09990b in 33 minutes at low priority beside run E18's flow),
with `bench`, `coverage` and `mutants` open on the listed `test=drift` item
(SIGNOFF PARTIAL, exit 0), 342 model tests passing and 6 listed as expected
failures, the early run's 3 groups passing, and the floorplan check's listed
utilization item. The commits after 2f182ca change documents and records
only. With that
PATH it takes pytest
from Debian's `python3-pytest`, since the system's Python refuses pip.

## Sign-off

```
make signoff THREADS=12
```

builds the chip to its merged GDS and LVS netlist (stages `synth`,
`floorplan`, `place`, `cts` with its scan-mode stage, `groute`, `route`,
`spares`, `decap`, the five ECO rounds of `eco`, and `gds`; a stage is
remade when the content of its inputs changes), runs `signoff run
signoff/raintree.toml` and then the project's own checks (`make
own-checks`: scan shift through every chain of the final netlist, four-state
reset run, floorplan, keep-out and pin sides, spare reach and decap share,
TopMetal2 spacing, IR drop at 1.25 times the workload, clock-pin slew, placed
cells, no signal above Metal5). Both parts always run, and either one failing
fails the target. For run E14 the flow from a clean checkout at 10 threads
took 4 hours 43 minutes beside other work (E12: 1 hour 22 minutes to the
scan-mode round on a quiet machine), and the sign-off run took more than 2.5
hours, most of it in the DRC deck, the routing check,
the RTL check and the gate-level runs of the twelve bench runs. Two sign-off runs side
by side need more than the machine's 47 GB.

`make views` builds the hand-off views into `build/views` (GDS, LVS
netlist, DEF, LEF abstract, power-aware netlist, Liberty and SPEF at each
corner, the SDC of each mode) and reads each back; `make pad-table` writes
the pad order and bonding table (`doc/pads.rst`) from the final DEF.

Other targets: `make unit` (unit tests of every unit), `make model` (the Murphi
models, with rumur), `make bench` (the twelve runs of the delivered chip and
the 40-tap build's `echostart` and `farphase+ownecho`, about 11 minutes at
`-j4`) and `make bench-selftest`,
`make own-checks-negative` (each own check on a planted fault), the single
back-end stages, `make picture` and `make picture-final`.
