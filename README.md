# Raintree-WPR

Raintree-WPR is a wired-pipe repeater modem for a networked drill string, in
IHP SG13G2 at 103 MHz. It regenerates the link between the inductive couplers
above and below a repeater sub: each side runs full-duplex DMT (512-point real
transform, 255 tones, 544 samples a symbol) with an echo canceller, a shared
transform engine serves both sides, per-tone units equalize, slice and adapt
the tone maps, and hop ARQ with CRC-32 and a store-forward buffer per
direction carries the frames on. An SPI register port, memory BIST of the
eight SRAM macros and an IEEE 1149.1 TAP complete the chip, which has 82 pads.

![finished chip](runs/layout.png)

## Targets and results

Only `signoff run` with the verdict SIGNOFF PASS signs the design off. The
full pass ended SIGNOFF FAIL, so the design is **not signed off**; every miss
stands in `signoff/pending`. The runs behind the figures (records
`runs/full_pass.rst`, `runs/back_end_fixes.rst`, `runs/netlist_trials.rst`):

- **A**: the full pass, the chip built by `make gds lvsnet THREADS=10` and
  `make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"` at commit 876fd0f.
  "A's build" is the flow's own report of that build.
- **B**: the same layout with the one net renamed as the clock tree stage
  now names it (a macro clock delay cell and its net shared one name),
  `signoff run --only
  rtl,structure,crossings,equiv,gatesim,power,ir`, and the own checks
  `scan-shift`, `xcheck` and `check-ir` on it. The netlist checks of A
  stopped on that name clash.
- **C**: the own checks of `make signoff` after A (`make own-checks`).
- **D**: `signoff run --only design,bench,coverage` at commit 6993a1e.

A rebuild at the current commit differs from A's layout in that one net
name only; it has not been run whole.

| Target | Result | Run | Status |
|---|---|---|---|
| core clock 103 MHz (9.708 ns), slow corner with max RC, 5% OCV, 0.3 ns uncertainty | setup -0.884 ns on 39 paths (total -13.05 ns), all in the uphole per-tone unit | A | open |
| hold and removal at every corner | mission and BIST modes met; scan mode misses hold on up to 8,938 of 33,198 endpoints (-3.81 ns) and removal on up to 918 registers | A | closed in mission and BIST modes, open in scan mode |
| port budgets, constraints and exceptions of every mode | `sdc`, `constrained`, `exceptions` pass | A | closed |
| clock tree | insertion 4.91 ns, register skew 0.63 ns (flow report); three clock pins at up to 186 ps (150 ps limit at typical); scan-mode port registers up to 1.74 ns from the mean | A | open |
| macro clocks 0.5 to 0.6 ns ahead of their registers | 0.46 to 0.59 ns (clock tree stage report) | A's build | open for two macros |
| slew, capacitance, fanout | the memory-test mode net up to 3.66 ns of slew (116 pins over), 48 driver pins over 300 fF, `tap_tdo` pad at 10.25 pF against its 10 pF tables | A | open |
| about 33,000 placed cells | 83,105 placed cells (62,483 logic cells in synthesis); plan corrected | A | open, listed |
| core utilization 53%, square die, keep-out 350 x 350 um | 53.0% at the floorplan (58.7% after the back end), die 2,993.76 x 2,993.76 um (die_area_um2 8,962,599), keep-out free of cells and wires | A, C | closed |
| 82 pads, routing on Metal1 to Metal5 | router's checker clean, no open or short, no signal wire above Metal5; the 66 port nets end on the bond pads' TopMetal2 | A | open item for the bond pads, listed |
| antenna | 2 nets at ratios 240.8 and 205.6 (limit 200) | A | open |
| DRC | 31 markers, all fill density (GatPoly 13.5% and Metal2 28.2% of the die against 15% and 35%; Metal2, Metal3 and Metal4 under 25% in 16, 10 and 3 windows of 800 um) | A | open |
| LVS | 26 of 26 items pass | A | closed |
| IR drop at the workload's power | power 65.8 mW; 0.69% on VDD and 0.55% on VSS (limit 1.6%), fed at the five supply pads of each; 0.86% at 1.25 times the power | B | closed |
| spare cells, decap, TopMetal2 spacing, clock-pin slew | 144 spare clusters, farthest flop 130.4 um from one; decap in 92.6% of the free row sites; no TopMetal2 spacing under 5 um; router's checker clean afterwards | C | closed |
| 24 scan chains of at most about 300 flops, shift through every chain | 24 chains, the longest 438 flops (10,489 scan flops); every chain shifts | B, C | open for the length, listed |
| symbol every 21,760 cycles, 2,550 bits a symbol | `FIGURE symbol_cycles 21760`, `FIGURE symbol_bits 2550` | A | closed |
| testbench | 6 of 6 runs pass, 57 s in A and 44 s in D, against 40 s | A, D | closed but for the run time |
| coverage | 98.62% of lines and 97.71% of branches, three reasoned exclusions | A | closed |
| mutants | 26 of 30 caught, 20 of 20 in control logic | A | closed; 4 survivors listed |
| gate-level simulation, memory BIST | 6 runs on the synthesised and final netlists from four starts pass, `test=mbist` included | B | closed |
| structure, crossings, equivalence, RTL | pass (6, 21, 6 and 6 items); the RTL check with `scan_en` and the scan-out buffers held at 0 | B | closed |
| four-state reset run | 2,234 signals known from cycle 8 after reset | B | closed |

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
| `scripts/` | the project's own checks (floorplan, keep-out and scan targets, scan shift, four-state reset, placed cells, IR at 1.25 times the workload, spare cells and decap, TopMetal2 spacing, clock-pin slew) |
| `signoff/` | the sign-off configuration with its fragments (crossings and inserted scan, pad pins, coverage exclusions), the locked limits and the list of open items (`signoff/pending`) |
| `doc/` | the specification (plan), the interface, the integration notes, the floorplan, the unit chapters, the test plan and the design review |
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
clone with an empty HOME, `.ci/run` passed at commit 784ac0f in about 9
minutes on 8 threads.

## Sign-off

```
make signoff THREADS=12
```

builds the chip to its merged GDS and LVS netlist (stages `synth`,
`floorplan`, `place`, `cts`, `groute`, `route`, `spares`, `decap`, `eco`,
`gds`), runs `signoff run signoff/raintree.toml` and then the project's own
checks (`make own-checks`: scan shift through every chain of the final
netlist, four-state reset run, floorplan, keep-out and pin sides, spare reach
and decap share, TopMetal2 spacing, IR drop at 1.25 times the workload,
clock-pin slew, placed cells). Both parts always run, and either one failing
fails the target. From a clean checkout the back end takes about two hours
and the sign-off run about an hour and a half on 10 to 12 threads, most of it
in the DRC deck's extra rules and LVS.

Other targets: `make unit` (unit tests of every unit), `make model` (the Murphi
models, with rumur), `make bench` and `make bench-selftest`,
`make own-checks-negative` (each own check on a planted fault), the single
back-end stages, `make picture` and `make picture-final`.
