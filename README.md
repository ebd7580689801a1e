# spfi_port

One port of a spacecraft router chip's SpaceFibre virtual-channel interface,
in IHP SG13G2 at 133 MHz. It takes eight characters per cycle from four 2.5
Gbaud lanes, sorts them into per-VC receive buffers and delivers packets on a
64-bit AXI4-Stream, and in the other direction sends AXI4-Stream packets on
the lanes against credit from the far end. It is one flat level of about
30,000 cells with 12 two-port SRAM macros, and its lane-side logic sits on
`VDD_LINK`, a supply that the board switches off for cold sparing.

![Routed layout, run r07](runs/img/r07_final.png)

The picture is the routed and filled layout of run r07: the link region on
the west, the clamp strip beside it, the twelve macros in facing rows with
the channels, the corridor and the central band between them, and the
Metal5 and TopMetal1 grid over everything.

**Not signed off.** The whole sign-off ran on the routed, filled layout of
r07: 23 checks passed, DRC and LVS included, and setup (-0.296 ns on 12
endpoints) and slew and capacitance on 40 and 15 pins at the slow corner
stayed open. The run ended SIGNOFF FAIL only on four rows of the pending
list under which nothing failed any more, which are removed since; the
clock slew at two macro leaves is open in the project's own check. Each open item stands in `signoff/pending` with its figure. The
design is one flat level, so the sign-off's flat timing across a hierarchy
does not apply to it.

**RTL freeze** is declared at commit e70cb13: the RTL of that commit is the
one laid out in r06 and r07. A later RTL change needs a reason from a
report, a review or a failing test, recorded with the change.

## Targets and results

The figures come from run r07, the flow of commit c94b5cf on the RTL of
commit e70cb13, with the own checks run by `make own_checks` on the same
layout (record: `runs/r07_eco_signoff.rst`), except where a row names
another source.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 64-byte packets on all VCs | at most 900 (100 x cycles per packet) | 900 | bench run `workload` |
| Logic cells (buffers aside), `NUM_VC` nearest 30,000 | planned 30,000; sign-off allows 90,000 | 37,078 at `NUM_VC` = 4 | r07, `signoff` |
| Utilization after placement with scan | 52% | 51.3% after placement; 51.5% in the final layout without the clock tree, delay cells and diodes, 53.5% with them | r07 |
| Die height over width | 1.2 | 1.2000 (1716.96 x 2060.35 um) | r07 |
| Clock insertion, slow corner | at most 3.0 ns | 2.168 ns | r07, `check_clock_tree` |
| Clock skew over every clock pin, macros included | at most 0.6 ns | 0.372 ns (macros 0.134 ns ahead of the mean) | r07, `check_clock_tree` |
| Clock slew at every tree pin, all corners and modes | at most 0.40 ns (SDC) | 0.528 ns at two macro leaves, open | r07, `check_clock_tree` |
| Setup, three modes, slow and fast corners, extracted | no negative slack | -0.296 ns (12 endpoints), open | r07, `signoff` |
| Hold, three modes, slow and fast corners, extracted | no negative slack | +0.007 ns | r07, `signoff` |
| Slew, capacitance, fanout | Liberty and SDC limits | 40 slew and 15 capacitance misses at the slow corner, open | r07, `signoff` |
| Static IR drop per rail at the peak workload | 1.6% | `VSS` 0.81%, `VDD_CORE` 0.74%, `VDD_LINK` 0.14% | r07, `signoff` |
| DRC (kit deck) and LVS | clean | clean | r07, `signoff` |
| Final netlist against the synthesized netlist and the RTL | equal | equiv and rtl pass | r07, `signoff` |
| Lane pins to receive-buffer write | at most 5 cycles | 5 | r07, `check_rx_latency` |
| Isolation, four-state simulation of the final netlist | no unknown in the core | pass | r07, `check_isolation` |
| MBIST on all 12 macros, final netlist | pass | pass | r07, `check_mbist` |
| Scan shift through every chain | pass | 8 chains pass | r07, `check_scan_shift` |
| Line and branch coverage | 90% | 100% and 100% | r07, `signoff` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | r07, `signoff` |

Power at the peak workload is 189 mW (r07), 102 mW of it in the macros,
with each macro's full read and write power added on top of its simulated
power, which counts the simulated part twice.

## What is closed and what is open

Closed: the specification, interface note and review table; both Murphi
models; the RTL with its 12 macros, frozen; the testbench with its reference
model at full line and branch coverage; constraints for the three modes and
the UPF; the flow from synthesis to a routed, filled GDS with the planned
clock tree and one ECO round; the whole sign-off run; the project's own
sign-off scripts, each seen to fail on a planted fault; the scan description
(`build/flow/final/spfi_port.scandef`); the memory test as the
specification's Memory test section describes it.

Open: the last setup misses (the clamp enable into the receive write stage
and the transmit parity check), slew and capacitance on long nets of small
drivers, and the clock slew at the two macro leaves of the far transmit
channel. Each is listed in `signoff/pending`. `make views` writes the
hand-off views of r07 (GDS, abstract LEF, a timing model per corner, SPEF,
SDC, netlist, UPF and the scan description) under `build/flow/views/`; no
check of the project reads them back yet. A weakness found in simulation: from a random start in
which the link reset is already low at time zero, the simulators see no
falling edge and leave the link registers unreset until test mode releases
the reset (bench run `regs`, one Verilator seed in 40; the sign-off's
gate-level starts do not hit it). In silicon a reset held low clears the
registers; the bench does not yet start from that case.

`signoff` is the project's sign-off command, and only its SIGNOFF PASS
counts as signed off. No check of the project stands in for one of its
checks; the project's own scripts cover only targets that it does not
measure.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement with the floorplan check, and `signoff run --early` on the placed database |
| `make signoff` | the layout from the committed files to GDS, then `signoff run` whole and every own check (`make own_checks`); fails unless all pass |
| `make gds` | the flow to the routed, filled GDS under `build/flow/final/` |
| `make model` | the two Murphi models (outside CI); `make model_faults` runs the broken variants |
| `make picture`, `picture_final` | the placed and the routed layout pictures |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, one stage each, databases under `build/flow/` |
| `make views` | the hand-off views of the final layout under `build/flow/views/` |
| `make power_sources` | rewrites `signoff/spfi_port.sources.toml` from the grid stage's taps |
| `make macro_power` | each macro type's power at one read and one write a cycle |

A clean clone of commit af07f29 ran `.ci/run` with an empty HOME and no kit
variables set in 577 s: the function checks (bench 13 of 13, coverage,
mutants), the flow through detailed placement with the floorplan check, and
the early sign-off of the placed database all passed.

`build/` is a scratch folder (a link to a cache folder on the development
machines). Every result is rebuilt from the committed files.

The project needs these tools on the machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, and the IHP SG13G2 kit with its SRAMs under `$PDK_ROOT`.
`rumur` (Debian package) is installed by `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the testbench and its reference model |
| `model/` | Murphi models of the credit protocol and the transmit scheduler |
| `constraints/` | SDC per mode and the UPF |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, tap places and the pending list |
| `checks/` | the project's own sign-off scripts and their benches |
| `tests/cases/` | planted faults for the own scripts |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |
