# Raintree-WPR

Raintree-WPR is a wired-pipe repeater modem for a networked drill string, in
IHP SG13G2 at 103 MHz. It regenerates the link between the inductive couplers
above and below a repeater sub: each side runs full-duplex DMT (512-point real
transform, 255 tones, 544 samples a symbol) with an echo canceller, a shared
transform engine serves both sides, per-tone units equalize, slice and adapt
the tone maps, and hop ARQ with CRC-32 and a store-forward buffer per
direction carries the frames on. An SPI register port, memory BIST of the
eight SRAM macros and an IEEE 1149.1 TAP complete the chip, which has 82 pads.

![finished chip, run E5](runs/layout.png)

## Targets and results

Only `signoff run` with the verdict SIGNOFF PASS signs the design off. The
design is **not signed off**. The late start of design review V1 is fixed
in the per-tone unit (commit 3742818), and run **E6**, a clean checkout of
that commit built at 8 threads, is the last whole sign-off run on the chip
(record `runs/release_run.rst`). It gave `SIGNOFF FAIL raintree (not signed
off): 24 passed; failed: clocks, goals; open: routing, electrical; not
applicable: lock, frozen, rebuilt, levels, faults, record`, and every own
check passed. Its two failures were fixed in the flow afterwards:

- `clocks`: two register clock pins of the TAP's falling-edge tree read
  166.8 ps against 150 ps at the typical corner. The drive round now gives
  register clock pins over 0.15 ns at the slow corner a buffer beside them
  (commit 1c8dda1). Run E7, E6's build remade from the drive round on, passed
  `clocks` 30 of 30 and `slack` 63 of 63 and every check before them; it was
  stopped after `grid`.
- `goals`: the die grew to 3,024 um (9,144,600 um2) against the frozen
  outline's 8,962,600 um2, because the core side rounded up a step with the
  late-start logic. The floorplan now keeps the frozen outline, at 53.8%
  utilization (commit 27230c0). No whole sign-off run has been made on a
  build with this floorplan at this commit.

The open items of `signoff/pending` are the `tap_tdo` pad's load
(`electrical`) and a tool item of the routing check (`routing`). The
layout picture is still that of run E5, before the late-start fix. The
records of the closure runs E1 to E5 are `runs/closure_pass.rst`,
`runs/clock_tree_rebuild.rst` and `runs/scan_mode_timing.rst`; the release
notes are `doc/release.rst`.

| Target | Result | Run | Status |
|---|---|---|---|
| core clock 103 MHz (9.708 ns), slow corner with max RC, 5% OCV, 0.3 ns uncertainty | setup +0.187 ns in every mode; the flow's own last figure +0.187 ns | E6 (3742818) | met |
| hold, recovery and removal at every corner, every mode | slack 63 of 63 items pass; hold +0.025 ns | E6 (3742818) | met |
| port budgets, constraints, exceptions, crossings | `sdc`, `constrained`, `exceptions`, `crossings` (21 of 21) pass | E6 (3742818) | closed |
| equivalence of the final netlist | 6 of 6 items pass | E6 (3742818) | closed |
| clock tree | 27 of 30 items pass: two register clock pins at 166.8 ps against 150 ps at typical; 30 of 30 on run E7 (commit 1c8dda1); insertion 4.63 ns mean, skew 0.68 ns at the tree stage | E6, E7 | fixed in the flow, not yet signed off whole |
| macro clocks 0.5 to 0.6 ns ahead of their registers | 0.515 to 0.567 ns at the tree stage; `macros` 15 of 15 items pass | E6 (3742818) | closed |
| slew, capacitance | every pin within its limit but the `tap_tdo` pad, 10.25 pF (10 pF board load and its own 0.249 pF pin) against its 10 pF tables | E6 (3742818) | open, listed |
| about 33,000 placed cells | 84,016 (2.55 times the estimate), 2.7% over the plan's corrected 81,809 (own check) | E6 (3742818) | closed by the own check |
| core utilization 53%, square die, keep-out 350 x 350 um | 52.4% on a 3,024 um die, over the frozen outline (goal `die_area_um2` fails); the floorplan now holds 2,993.76 um at 53.8% | E6 (3742818) | fixed in the flow, not yet signed off |
| 82 pads, signals on Metal1 to Metal5 | no signal wire or via above Metal5 outside the pad cells (own check); the sign-off routing check counts the 66 port nets on the bond pads' TopMetal2 (signoff 1.6d, tried again) | E6 (3742818) | listed as a tool item |
| antenna | passes | E6 (3742818) | closed |
| LVS | 26 of 26 items pass | E6 (3742818) | closed |
| DRC | the deck passes (3 of 3 items, with the kit's extra rules and density); 949 markers where bond pads meet their I/O cells lie inside the pad cells, which the deck treats as black boxes | E6 (3742818) | closed |
| RTL check of the final netlist | 6 of 6 items pass | E6 (3742818) | closed |
| spare cells, decap | farthest flop 131.1 um from a spare cluster, decap in 93.1% of the free sites | E6 (3742818) | closed |
| 24 scan chains, shift through every chain | chains balanced (427 to 440 of 10,547 flops), every chain shifts on the final netlist, none ends on a synchronizer's first stage | E6 (3742818) | closed |
| symbol every 21,760 cycles, 2,550 bits a symbol | `FIGURE symbol_cycles 21760`, `FIGURE symbol_bits 2550` | E6 (3742818) | closed |
| testbench | 13 of 13 bench items pass; `test=latestart` brings the link up in 26 symbols (`FIGURE latestart_symbols 26`) | E6 (3742818) | closed |
| gate-level simulation, memory BIST | 16 of 16 items pass on the synthesized and final netlists, `test=mbist` and `test=latestart` included | E6 (3742818) | closed |
| IR drop at 1.25 times the workload's power | `power` and `ir` pass: 66.8 mW in the full-load window, static drop 0.65% on VDD and 0.56% on VSS at the workload's power, fed at the five supply pads of each; 0.81% on VDD at 1.25 times (own check, limit 2%) | E6 (3742818) | closed |
| coverage, mutants | both pass: 27 of 30 mutants and 20 of 20 in control logic caught, the three survivors with written proofs of equivalence | E6 (3742818) | closed |

The design review table, with the test of each finding, is in
`doc/design_review.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the chip (`raintree_chip`, with the pads and `u_core`) |
| `tb/` | the self-checking top-level testbench (neighbour modems, channel, SPI and TAP hosts) |
| `model/` | the bit-accurate reference model (Python) and the Murphi protocol models |
| `tests/` | unit tests, generated test vectors (`tests/cases/`), models of kit cells for the project's own simulations, inputs of the own checks |
| `constraints/` | one SDC per mode: `func`, `scan`, `bist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings |
| `scripts/` | the project's own checks (floorplan, keep-out, pad sides and scan targets, scan shift, four-state reset, placed cells, IR at 1.25 times the workload, spare cells and decap, TopMetal2 spacing, clock-pin slew, no signal above Metal5) and the pad table's generator |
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
empty HOME, `.ci/run` passed at commit 27230c0 in about 10 minutes on 8
threads (bench, coverage and mutants pass). With that PATH it takes pytest
from Debian's `python3-pytest`, since the system's Python refuses pip.

## Sign-off

```
make signoff THREADS=8
```

builds the chip to its merged GDS and LVS netlist (stages `synth`,
`floorplan`, `place`, `cts` with its scan-mode stage, `groute`, `route`,
`spares`, `decap`, the four ECO rounds of `eco`, and `gds`; a stage is
remade when the content of its inputs changes), runs `signoff run
signoff/raintree.toml` and then the project's own checks (`make
own-checks`: scan shift through every chain of the final netlist, four-state
reset run, floorplan, keep-out and pin sides, spare reach and decap share,
TopMetal2 spacing, IR drop at 1.25 times the workload, clock-pin slew, placed
cells, no signal above Metal5). Both parts always run, and either one failing
fails the target. From a clean checkout the flow took about two hours on 8
threads (run E6), and the sign-off run 81 minutes on 12 threads beside
another flow (run E6), most of it in the DRC deck, the RTL check and the
routing check. Two sign-off runs side by side need more than the machine's
47 GB.

`make views` builds the hand-off views into `build/views` (GDS, LVS
netlist, DEF, LEF abstract, power-aware netlist, Liberty and SPEF at each
corner, the SDC of each mode) and reads each back; `make pad-table` writes
the pad order and bonding table (`doc/pads.rst`) from the final DEF.

Other targets: `make unit` (unit tests of every unit), `make model` (the Murphi
models, with rumur), `make bench` and `make bench-selftest`,
`make own-checks-negative` (each own check on a planted fault), the single
back-end stages, `make picture` and `make picture-final`.
