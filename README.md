# spfi_port

One port of a spacecraft router chip's SpaceFibre virtual-channel interface,
in IHP SG13G2 at 133 MHz. It takes eight characters per cycle from four 2.5
Gbaud lanes, sorts them into per-VC receive buffers and delivers packets on a
64-bit AXI4-Stream, and in the other direction sends AXI4-Stream packets on
the lanes against credit from the far end. It is one flat level of about
30,000 cells with 12 two-port SRAM macros, and its lane-side logic sits on
`VDD_LINK`, a supply that the board switches off for cold sparing.

![Placed layout, run r04](runs/img/r04_place.png)

The picture is the placed design of run r04: link region (green) on the
west, clamp strip beside it, the twelve macros in facing rows with the
channels and corridor between them, core cells in blue.

**Not signed off.** The design is placed but has no clock tree or routing
yet, so most sign-off checks have not run. The open items stand in
`signoff/pending`.

## Targets and results

Figures from commit 7ec7dad (runs r04 and the bench of that commit), except
where a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, 64-byte packets on all VCs | at most 900 (100 x cycles per packet) | 900 | bench run `workload` |
| Logic cells (buffers aside), `NUM_VC` nearest 30,000 | planned 30,000; sign-off allows 90,000 | 37,091 at `NUM_VC` = 4 | r02, r04 |
| Utilization after placement with scan | 52% | 51.3% | r04 |
| Die height over width | 1.2 | 1.2000 (1716.5 x 2059.8 um) | r04 |
| Placed WNS at the slow corner, scan and OCV in | -0.375 ns or better | -0.006 ns (TNS -0.006 ns) | r04 |
| Floorplan and scan targets | as specified | all items pass | `make check_floorplan`, r04 |
| Constraints (`signoff --early`) | sdc, constrained, exceptions pass | pass, 3 modes, 2 corners | CI |
| Bench | every run passes | 13 of 13 runs pass | CI |
| Murphi models | no error, under 5 minutes each | no error (138 s, 199 s, 126 s) | `make model` |
| Clock insertion and skew | 3.0 ns, 0.6 ns | not built | open |
| Lane pins to receive-buffer write | at most 5 cycles | 5 by construction (R1 to R4 and the write edge); no own check yet | open |
| Static IR drop per rail | 1.6% at peak | not run | open |
| Setup and hold, all modes, extracted | no negative slack | not run (no routing) | open |
| Isolation four-state simulation, MBIST on the final netlist | pass | not run (no final netlist) | open |

A clean clone of commit ad0b5b8 ran `.ci/run` with an empty HOME and no
kit variables set in about 12 minutes: bench 13 of 13 items, mutants 26 of 30 over all modules and 16 of
20 in control logic, the flow through detailed placement with the floorplan
check, and the early sign-off of the placed database all passed. The
Murphi models' `make model_faults` target runs each rule as first written
and five broken models, and fails unless each reports an error.

## What is closed and what is open

Closed: the specification, interface note and review table; both Murphi
models; all units with the 12 macros in RTL; the testbench with its
reference model, passing every run with the throughput figure; constraints
for the three modes and the UPF; the flow from synthesis to detailed
placement on the planned floorplan; `NUM_VC` set from the cell count.

Open: clock tree, routing, GDS and the whole sign-off run; the project's own
scripts for scan shift, the four-state isolation run, X after reset, receive
latency, clock insertion, skew and slew, TopMetal2 and the antenna-diode
check of core nets on `VDD_LINK`; coverage; RTL freeze, which is not
declared. Each is listed in `signoff/pending`.

`signoff` is the project's sign-off command, and only its SIGNOFF PASS
counts as signed off. No check of the project stands in for one of its
checks.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): `signoff run --only lock,design,bench,mutants`, the flow through detailed placement with the floorplan check, and `signoff run --early` on the placed database |
| `make model` | the two Murphi models (outside CI); `make model_faults` runs the broken variants |
| `make picture` | the placed layout picture |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the flow, one stage each, databases under `build/flow/` |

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |
