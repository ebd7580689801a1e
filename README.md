# spfi_port

One port of a spacecraft router chip's SpaceFibre virtual-channel interface,
in IHP SG13G2 at 133 MHz. It takes eight characters per cycle from four 2.5
Gbaud lanes, sorts them into per-VC receive buffers and delivers packets on a
64-bit AXI4-Stream, and in the other direction sends AXI4-Stream packets on
the lanes against credit from the far end. It is one flat level with 12
two-port SRAM macros, and its lane-side logic sits on `VDD_LINK`, a supply
that the board switches off for cold sparing.

The plan counted about 30,000 cells; the synthesized netlist has 37,220
logic cells (buffers and ties aside, sign-off's `size` check on run r14) at
`NUM_VC` = 4, the smallest count over the accepted VC numbers. Most of the
logic does not scale with the VC count: the two end-word maps are held in
flip-flops (about 9,000 cells), and the lane output queue, the read-data
capture registers and the packet counters come on top (record
`runs/r02_num_vc.rst`).

![Routed layout, run r14](runs/img/r14_final.png)

The picture is the routed and filled layout of run r14, which run r17
rebuilt unchanged for release 1.0.1: the link region on
the west, the clamp strip beside it, the twelve macros in facing rows with
the channels, the corridor and the central band between them, and the
Metal5 and TopMetal1 grid over everything. The placed picture of the same
placement, with registers coloured by unit, is `runs/img/r13_place.png`.

**Signed off: run r14.** `signoff run signoff/spfi_port.toml --record` on
a clean checkout of commit 756d476, with the layout that the flow of commit
ecc88ce built, printed SIGNOFF PASS (29 checks, with DRC and LVS), and
every own check passed on the same layout (`make own_checks`).
`signoff/pending` is empty (record `runs/r14_signoff.rst`). Run r15 then
ran `make signoff` on a clean checkout of commit 060216e: the flow rebuilt
the same layout (the final DEF is byte for byte r14's), the sign-off passed
with 30 checks, its record check among them, and every own check passed,
in 75 minutes (record `runs/r15_clean_rebuild.rst`).

**Release 1.0.1** is r14's layout with new hand-off views
(see Hand-off views for what changed). Run r17 built it from a clean
checkout of commit 93f2953 with `make gds`: the final DEF and database are
byte for byte r14's, and the GDS differs only in its header dates (`make
layout_digest`). `signoff run signoff/spfi_port.toml --release` on that
layout printed SIGNOFF PASS with `signoff/pending` empty, with 30 checks
passed on a worktree of the commit inside the workspace (the lock check
among them) and 29 on the clone, where the lock had nothing to compare;
`make views`, `make own_checks` (every own check, the six view read-backs
among them) and `make check_views_fails` passed on the same layout (record
`runs/r17_release_1_0_1.rst`). Commit 93f2953 is tagged `spfi_port-1.0.1`;
later commits change records and documents only.
Each flow stage's thread count is now one setting of that stage in
`flow/flow.mk` (4 up to placement, 8 from the clock tree on), and the
stage's log names the count that ran; release 1.0's flow started the clock
tree and global route at 8 threads and then set 4 inside them, with the
same result.

**Release 1.0** is run r14's layout. `signoff run signoff/spfi_port.toml
--release` on a clean checkout of commit d4485b4 (the r14 record committed,
`signoff/pending` empty) printed SIGNOFF PASS with 30 checks passed, the
record check among them, and frozen, rebuilt, levels and faults not
applicable. Its views are described in run r16's record, which compares
them with those of release 1.0.1.

**RTL freeze** was declared at commit e70cb13. Four changes followed it,
each for a report line or a failing check and each listed with its reason
in the specification's RTL freeze section and in review rows P1 to P4:
copies of the always-on clamp register by clamp group, the transmit parity
check registered a cycle later, the link reset held for 16 clock edges when
test mode is entered, and March C- in the memory test.

## Targets and results

The figures come from run r14 (flow of commit ecc88ce on the RTL of commit
adecde0; record `runs/r14_signoff.rst`), with the own checks run by `make
own_checks` on the same layout, except where a row names another source.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 64-byte packets on all VCs | at most 900 (100 x cycles per packet) | 900 | r14, bench run `workload` |
| Logic cells (buffers aside), `NUM_VC` nearest 30,000 | planned 30,000; sign-off allows 90,000 | 37,220 at `NUM_VC` = 4 | r14, `signoff` |
| Die area | at most 3,540,000 um2 | 3,537,539 um2 (1716.96 x 2060.35 um, height 1.2 times the width) | r14, `signoff` |
| Utilization after placement with scan | 52% | 51.99% without the clock tree, delay cells and diodes, 53.85% with them | r14, `check_utilization` |
| Clock insertion, slow corner | at most 3.0 ns | 2.050 ns | r14, `check_clock_tree` |
| Clock skew over every clock pin, macros included | at most 0.6 ns | 0.448 ns | r14, `check_clock_tree` |
| Clock slew at every tree pin, all corners and modes | at most 0.40 ns (SDC) | 0.182 ns | r14, `check_clock_tree` |
| Setup, three modes, slow and fast corners, extracted | no negative slack | +0.226 ns | r14, `signoff` |
| Hold, three modes, slow and fast corners, extracted | no negative slack | +0.054 ns | r14, `signoff` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | r14, `signoff` |
| Static IR drop per rail at the peak workload | 1.6% | `VSS` 0.75%, `VDD_CORE` 0.61%, `VDD_LINK` 0.12% | r14, `signoff` |
| DRC (kit deck) and LVS | clean | clean | r14, `signoff` |
| Final netlist against the synthesized netlist and the RTL | equal | equiv and rtl pass | r14, `signoff` |
| Lane pins to receive-buffer write | at most 5 cycles | 5 | r14, `check_rx_latency` |
| Isolation, four-state simulation of the final netlist | no unknown in the core | pass | r14, `check_isolation` |
| No control output unknown after reset, final netlist | none | none | r14, `check_x_after_reset` |
| MBIST on all 12 macros, final netlist | pass | pass, 2,581 cycles | r14, `check_mbist` |
| MBIST finds planted faults (stuck cells, address faults) | exactly the faulty macro | 8 of 8 cases | r14, `check_mbist_faults` |
| Byte parity flags a flipped parity bit | `ERR` bit 10 (transmit), 9 (receive) | both set, none without a fault | r14, `check_parity_faults` |
| Scan shift through every chain | pass | 8 chains pass | r14, `check_scan_shift` |
| Hand-off views read back | pass | 5 read-backs pass | r14, `check_views` |
| Line and branch coverage | 90% | 100% and 100% | r14, `signoff` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | r14, `signoff` |

Power is 167.9 mW on the peak workload (bench run `peak`: 1-byte packets at
line rate both ways with a new VC in every cycle, a 20 us window after
link-up), 82.8 mW of it in the macros. The drop analysis adds to every
macro its type's full read and write power at 133 MHz less the lowest
simulated power of an instance of that type, as the specification's drop
budget says (6.10 mW for a 256x32 and 3.29 mW for a 256x16 macro, from
`make macro_power` and r14's simulated instance powers).

## What is closed and what is open

Closed: the specification, interface note, review table and integration
note; both Murphi models; the RTL with its 12 macros; the testbench with
its reference model at full line and branch coverage, with the peak
workload, a start with both resets low from time zero and the FCT urgency
bound measured in every run; constraints for the three modes and the UPF;
the flow from synthesis to a routed, filled GDS with the planned clock
tree and up to two ECO rounds on the routed database; the whole sign-off;
the project's own sign-off scripts, each seen to fail on a planted fault;
the hand-off views with their read-back checks, which since release 1.0.1
time, check and connect as the sign-off saw the block (runs r16 and r17).

Open and known weaknesses:
- Four mutants survive the bench. Three drop the reset of a register that
  a held reset on a running clock clears anyway within two edges
  (`u_credit` age of VC 3, the second power-good synchronizer stage, the
  lane queue's pop); no pin can tell them apart. The fourth
  (`serve_left >= 2` in `u_rxbuf` made always true) only lets the first
  beat of some packets leave one cycle earlier; the specification states no
  latency from a buffer write to `m_axis` that it would break.
- MBIST reads port B only, so a fault on a macro's port A read path is not
  seen; the port never reads port A in use either.
- Placement is guided by region only for the clamp strip, the link region
  and the clamp register copies. The west half of the central band stays
  empty and the logic gathers in the east (`runs/img/r13_place.png`;
  register positions by unit in `runs/r13_march_chain_ends.rst`); every
  path meets timing with it.
- Each ECO round lays the clock trunk's nets again whole, since the
  router broke them open when they were left in place (r07, r13). The
  relays of r14 keep the rerouted trunk within the slew limit, and
  `check_clock_tree` judges the result after the last round.
- The timing models need their early models for output hold, take the
  load-dependent part of an output delay without the derate (4.0 ps at
  most) and hold no driving cell on the clock ports (see the integration
  note).
- The abstract's antenna figures count each pin's whole net on a layer,
  and no ratio below the pin layer (`ANTENNAMAXAREACAR`) is written.
- The asynchronous pins (resets, power good, isolation and power request)
  are bounded inside the block by `set_max_delay` without clock latency,
  which the models' clock-based arcs cannot express; the read-back prints
  their slacks through the models but does not compare them.
- The power-aware netlist was compared with the layout and linked against
  the kit, but not run through a chip-level LVS.

`signoff` is the project's sign-off command, and only its SIGNOFF PASS
counts as signed off. No check of the project stands in for one of its
checks; the project's own scripts cover only targets that it does not
measure.

## Hand-off views

`make views` writes the views of the final layout under `build/flow/views/`
(`checks/views.mk`), and `make check_views` reads each one back. The views
of r14's layout were built this way in run r16, and all six read-backs
passed:

| View | Files |
|---|---|
| Layout | `spfi_port.gds`, abstract `spfi_port.lef` (pins on their planned edges with their antenna figures, signals up to Metal5, the 16 supply taps on TopMetal1, nothing on TopMetal2) |
| Timing models | `spfi_port_{slow,typ,fast}.lib`, `spfi_port_linkoff_*.lib` and `spfi_port_shift_*.lib`, each with an early model `*_early.lib`; one session per corner, the sign-off's derates in the delays, supply pins on every port |
| Netlists | `spfi_port.v` and `spfi_port.pwr.v` (with `VDD_CORE`, `VDD_LINK` and `VSS`), every instance but fill |
| Parasitics and constraints | `spfi_port_{slow,typ,fast}.spef`, the sign-off's extraction; `spfi_port_<mode>_<corner>.sdc` for the three modes at each corner |
| Power intent | `spfi_port.upf`, with the cells that the flow put on `VDD_LINK` |
| Test | `spfi_port.scandef` and the generated chain table `spfi_port_scan.rst`; scan and MBIST use are described in the test access note |

The read-backs: OpenSTA times each of the nine models in a wrapper that
registers every port, within 20 ps of the block's own timing with its
derates (4.0 ps at most in r16), and checks each pin's supply against the
power-aware netlist; flat timing with the views' netlist, SPEF and SDC
gives the sign-off's worst setup and hold slack in all three modes at all
three corners, within 10 ps (0.1 ps at most in r16); the LEF's pins
against the plan and their antenna figures against the final DEF; both
netlists against the layout's instances, the SPEF and the kit; the UPF
against the power-aware netlist. Each but the file list is seen to fail on
a damaged view (`make check_views_fails`, ten cases). The integration note gives the
rest.

What changed from release 1.0, where the views did not yet show the chip
top the block that was signed off:
- The SPEF is extracted by the procedure of the flow's ECO stage
  (`flow/parasitics.tcl`), capacitance scaled by 1.12 and 0.88 as the
  sign-off does. Release 1.0 scaled resistance and capacitance by the kit's
  rule spread, and flat timing with it read 0.058 ns of setup slack against
  the sign-off's 0.226 ns.
- Both netlists hold the antenna diodes (release 1.0 left them out, and the
  SPEF's parasitics of their 33 nets were dropped); only the fill cells,
  which contain no device, are left out.
- The models carry the derates (OpenSTA's `write_timing_model` ignores the
  session's, so they go in as annotated delays), come with early models for
  hold, have supply pins, and the shift mode has its own. Release 1.0's
  models were about 0.3 ns optimistic on input setup.
- The SDC is written per corner, with the parasitics read before the
  constraints, as the sign-off reads them. The 0.08 ns offset that release
  1.0's read-back showed came from reading the SDC first: the port budgets
  then counted from a register that the timer picked without parasitics.
- The abstract's pins carry antenna figures.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement with the floorplan check, and `signoff run --early` on the placed database |
| `make signoff` | the layout from the committed files to GDS, then `signoff run` whole and every own check (`make own_checks`); fails unless all pass |
| `make gds` | the flow to the routed, filled GDS under `build/flow/final/` |
| `make model` | the two Murphi models (outside CI); `make model_faults` runs the broken variants |
| `make picture`, `picture_final` | the placed and the routed layout pictures; the placed one also writes where each unit's registers landed |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `eco2`, `final` | the flow, one stage each, databases under `build/flow/` |
| `make views`, `check_views` | the hand-off views of the final layout under `build/flow/views/`, and their read-back checks (`check_views_fails` runs each on a damaged view) |
| `make layout_digest` | checksums of the final DEF and database, and of the GDS without its header dates |
| `make own_checks` | every own check on the final layout |
| `make power_sources` | rewrites `signoff/spfi_port.sources.toml` from the grid stage's taps |
| `make macro_power` | each macro type's power at one read and one write a cycle |

A clean clone of commit 0903c3b ran `.ci/run` with an empty HOME and no kit
variables set in 654 s: the function checks (design, bench 15 of 15,
mutants, coverage; the lock is not applicable in a clone outside the
workspace), the flow through detailed placement with the floorplan check,
and the early sign-off of the placed database: 3 passed, 0 failed. Commit
93f2953 passed the same way in 623 s. Later commits change the README only.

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
