# Raintree-WPR

Raintree-WPR is a wired-pipe repeater modem for a networked drill string, in
IHP SG13G2 at 103 MHz. It regenerates the link between the inductive couplers
above and below a repeater sub: each side runs full-duplex DMT (512-point real
transform, 255 tones, 544 samples a symbol) with an echo canceller, a shared
transform engine serves both sides, per-tone units equalize, slice and adapt
the tone maps, and hop ARQ with CRC-32 and a store-forward buffer per
direction carries the frames on. An SPI register port, memory BIST of the
eight SRAM macros and an IEEE 1149.1 TAP complete the chip, which has 82 pads.

![finished chip, run E10](runs/layout.png)

## Targets and results

Only `signoff run` with the verdict SIGNOFF PASS signs the design off. The
design is **not signed off**: two items stay open in `signoff/pending`.
Run **E10**, a clean checkout of commit dab5660 built at 12 threads with
`make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`, is the whole
sign-off run of the release's flow (record `runs/release_run.rst`):

    SIGNOFF OPEN raintree (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check group passes but two, and each of those fails only on its
listed item: `electrical` on the `tap_tdo` pad's load, 10.25 pF against
the 10 pF range of every tri-state pad of the kit (the 10 pF board load and
the pad's own 0.249 pF pin), and `routing` on its top-layer item, a tool
item (below). All own checks pass on E10. The figures below are E10's;
commits after dab5660 change records, documents, the reason texts of
`signoff/pending` and a survey script of the kit's pads only. Closed:
every target but those two items. Open: the `tap_tdo` load and the
routing tool item. The lock check has nothing to compare in a build folder
outside the project's workspace (`not applicable` above).

The release run, `signoff run signoff/raintree.toml --release` at commit
ff6a26b (E10's records, no other change) on E10's build, fails every open
item, and so fails on those two:

    SIGNOFF FAIL raintree (not signed off): 28 passed; failed: routing, electrical; not applicable: frozen, rebuilt, levels, faults

with `lock` (2 of 2) and `record` (21 of 21, the figures within 2% of
`runs/signoff.csv`) passing there as well.

Earlier runs: E8 (commit 27230c0) failed `antenna` and `electrical` on
misses of the ECO rounds, fixed in the last round (commits d18fd30 and
8ccc986) and confirmed on E9 (a partial run) and E10; E6 (commit 3742818)
failed `clocks` and `goals`, fixed in the flow; the closure runs E1 to E5
are in `runs/closure_pass.rst`, `runs/clock_tree_rebuild.rst` and
`runs/scan_mode_timing.rst`. The release notes are `doc/release.rst`.

| Target | Result | Run | Status |
|---|---|---|---|
| core clock 103 MHz (9.708 ns), slow corner with max RC, 5% OCV, 0.3 ns uncertainty | setup +0.260 ns in mission and BIST mode; the flow's own last figure +0.260 ns | E10 (dab5660) | met |
| hold, recovery and removal at every corner, every mode | `slack` 63 of 63 items pass; hold +0.029 ns | E10 (dab5660) | met |
| port budgets, constraints, exceptions, crossings | `sdc` 31 of 31, `constrained` 26 of 26, `exceptions` 3 of 3, `crossings` 21 of 21 | E10 (dab5660) | closed |
| equivalence of the final netlist | `equiv` 6 of 6 items pass | E10 (dab5660) | closed |
| clock tree | `clocks` 30 of 30 items pass (clock-pin slew, port skew in every mode); insertion 4.92 ns mean, skew 0.49 ns at the tree stage | E10 (dab5660) | closed; the insertion delay of about half the period stands (balance to the latest gated branch) |
| macro clocks 0.5 to 0.6 ns ahead of their registers | 0.513 to 0.564 ns at the tree stage; `macros` 15 of 15 items pass | E10 (dab5660) | closed |
| slew, capacitance, fanout | every pin within its limit but the `tap_tdo` pad, 10.25 pF (10 pF board load and its own 0.249 pF pin) against its 10 pF tables; `electrical` 19 of 28 items pass, the other 9 are that pad in each mode and corner | E10 (dab5660) | open, listed |
| antenna | `antenna` passes | E10 (dab5660) | closed |
| about 33,000 placed cells | 84,495 (2.56 times the estimate), 3.3% over the plan's corrected 81,809 (own check) | E10 (dab5660) | closed by the own check |
| core utilization 53%, square die, keep-out 350 x 350 um | 53.84% at the floorplan, die 2,993.76 um square (the frozen outline); `goals` 3 of 3 pass | E10 (dab5660) | closed |
| 82 pads, signals on Metal1 to Metal5 | no signal wire or via above Metal5 outside the pad cells (own check); the sign-off routing check counts the 66 port nets on the bond pads' TopMetal2 (signoff 1.6d, tried again on E6, E8 and E10) | E10 (dab5660) | listed as a tool item |
| LVS | `lvs` 26 of 26 items pass | E10 (dab5660) | closed |
| DRC | `drc` 3 of 3 items pass (the deck with the kit's extra rules and density) | E10 (dab5660) | closed |
| RTL check of the final netlist | `rtl` 6 of 6 items pass | E10 (dab5660) | closed |
| spare cells, decap | farthest flop 129.7 um from a spare cluster, decap in 92.4% of the free sites (own check) | E10 (dab5660) | closed |
| 24 scan chains, shift through every chain | chains balanced (427 to 440 of 10,547 flops), every chain shifts on the final netlist, none ends on a synchronizer's first stage (own checks) | E10 (dab5660) | closed |
| symbol every 21,760 cycles, 2,550 bits a symbol | `FIGURE symbol_cycles 21760`, `FIGURE symbol_bits 2550` | E10 (dab5660) | closed |
| testbench | `bench` 13 of 13 items pass; `test=latestart` brings the link up in 26 symbols | E10 (dab5660) | closed |
| gate-level simulation, memory BIST | `gatesim` 16 of 16 items pass on the synthesized and final netlists, `test=mbist` and `test=latestart` included | E10 (dab5660) | closed |
| IR drop at 1.25 times the workload's power | `power` and `ir` pass: 66.7 mW in the full-load window, static drop 0.66% on VDD and 0.55% on VSS at the workload's power, fed at the five supply pads of each; 0.83% on VDD and 0.69% on VSS at 1.25 times (own check, limit 2%) | E10 (dab5660) | closed |
| coverage, mutants | both pass: 27 of 30 mutants and 20 of 20 in control logic caught, the three survivors with written proofs of equivalence | E10 (dab5660) | closed |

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
empty HOME, `.ci/run` passed at commit 27230c0 in about 10 minutes on 8
threads (bench, coverage and mutants pass), and again at commits 892cc23, db006e0, 62b35ce and 031358c (8.5 to 9 minutes). With that PATH it takes pytest
from Debian's `python3-pytest`, since the system's Python refuses pip.

## Sign-off

```
make signoff THREADS=12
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
fails the target. From a clean checkout at 12 threads the flow took 1 hour
48 minutes and the sign-off run 67 minutes (run E10, alone on the machine);
earlier runs took about two hours for the flow (E6 on 8 threads, E8 on 12
beside another sign-off run) and 76 to 81 minutes for sign-off, most of it
in the DRC deck, the RTL check and the routing check. Two sign-off runs side
by side need more than the machine's 47 GB.

`make views` builds the hand-off views into `build/views` (GDS, LVS
netlist, DEF, LEF abstract, power-aware netlist, Liberty and SPEF at each
corner, the SDC of each mode) and reads each back; `make pad-table` writes
the pad order and bonding table (`doc/pads.rst`) from the final DEF.

Other targets: `make unit` (unit tests of every unit), `make model` (the Murphi
models, with rumur), `make bench` and `make bench-selftest`,
`make own-checks-negative` (each own check on a planted fault), the single
back-end stages, `make picture` and `make picture-final`.
