# spfi_port

One port of a spacecraft router chip's SpaceFibre virtual-channel interface,
in IHP SG13G2 at 133 MHz. It takes eight characters per cycle from four 2.5
Gbaud lanes, sorts them into per-VC receive buffers and delivers packets on a
64-bit AXI4-Stream, and in the other direction sends AXI4-Stream packets on
the lanes against credit from the far end. It is one flat level with 12
two-port SRAM macros, and its lane-side logic sits on `VDD_LINK`, a supply
that the board switches off for cold sparing.

The plan counted about 30,000 cells; the synthesized netlist has 34,621
logic cells (buffers and ties aside, sign-off's `size` check on run r22) at
`NUM_VC` = 4, the smallest count over the accepted VC numbers. Most of the
logic does not scale with the VC count: the two end-word maps are held in
flip-flops (about 9,000 cells in release 1.0), and the lane output queue,
the read-data capture registers and the packet counters come on top (record
`runs/r02_num_vc.rst`).

![Routed layout, release 1.3](runs/img/r28_final.png)

The picture is the routed and filled layout of release 1.3 (run r28:
release 1.1's layout of run r23 with the functional ECOs of release 1.2,
six cells, and of release 1.3, 26 cells): the link region on the west, the
clamp strip beside it, the twelve macros in facing rows with the channels,
the corridor and the central band between them, and the Metal5 and
TopMetal1 grid over everything. The placed picture, with registers
coloured by unit, is `runs/img/r22_place.png`; the register file, counters
and bridge are the block in the band at the corridor's foot. Windows round
release 1.3's new cells are `runs/img/r28_eco2_cells_0.png` to `_3.png`
(release 1.2's: `r26_eco1_cells_0.png` to `_2.png`).

## Releases

| Release | Commit | Layout | What changed |
|---|---|---|---|
| 1.3 | 47133fb | r28 (ECO on release 1.2's layout, both rebuilt) | functional ECO for two faults of release 1.2 (review rows E3, E4): READY received in the INIT hold no longer arms the VCS check (`ERR` 0x001 and one restart, not 0x005 and two), and the bridge's request fields keep their values through an APB reset, so the core performs only issued accesses; 2 gates and 24 ties in release 1.2's layout, no cell moved, pins unchanged |
| 1.2 | 8699adf | r26 (ECO on r24, release 1.1 rebuilt) | functional ECO for two register counts (review rows E1, E2): `RESTARTS` counts the entry to INIT at power-up, `TX_PKTS` only end markers that entered the link; 5 gates and 1 buffer in release 1.1's layout, no cell moved, pins unchanged, timing models within 5 ps of release 1.1's but for a 62 ps faster `link_iso` arc |
| 1.1 | 2f83404 | r23 (r22's placement and routes, ECO again) | clock gates on the idle register groups (111 gates, 4,601 flip-flops; change P5), the register file held in the central band, repair at global route to 1.0 ns of slew; 124.6 mW at the peak workload against 167.9 mW |
| 1.0.1 | 93f2953 | r14 (rebuilt by r17) | the hand-off views made true to the sign-off; layout unchanged |
| 1.0 | d4485b4 | r14 | first signed-off layout, the frozen RTL with changes P1 to P4 |

A release is rebuilt from its commit alone. Release 1.3: on a checkout of
its commit, `make eco2_release` builds release 1.1 (`make gds`, about 50
minutes), release 1.2 on it (`make eco1`, the patches in `eco/eco1/`, a few
minutes), then release 1.3 on release 1.2's final database (`make
eco2_gds`, the patches in `eco/eco2/` applied after those of `eco/eco1/`,
about 10 minutes), runs `signoff run signoff/spfi_port_eco2.toml
--release`, `make eco2_views`, every own check and the ECO's own bridge
check on the ECO's layout, and ends on `RELEASE 1.3 PASSED` or names what
failed. Release 1.2 is built and signed off on the same checkout by `make
eco1_release` (the functional ECO steps are now one template,
`eco/eco.mk`, and rebuild release 1.2's layout byte for byte; the scripts
as released 1.2 ran them are at commit 8699adf), and release 1.1 by `make
gds` and `make signoff`, since neither ECO changes `rtl/`, `tb/`, the
constraints or the flow's stage scripts. Older releases: `git checkout
COMMIT`, then `make gds`, `make views` and `make signoff`. Release 1.0.1
stays buildable that way: on a clean checkout of commit 93f2953, `make gds`
gave r14's DEF and database byte for byte and `make layout_digest` printed
r14's GDS digest (run r17, whose record lists the checksums). The commits
are named here, since tags do not travel with the repository.

**Signed off: release 1.3, run r28.** `signoff run
signoff/spfi_port_eco2.toml --record` on the layout that `make eco2_gds`
built on release 1.2's database printed SIGNOFF PASS (30 checks, the
frozen table, `equiv` and `rtl` against the patched RTL, DRC, LVS, goals
and lock among them; the record check writes the figures on such a run)
with `signoff/pending` and `tb/pending` empty. The frozen table found no
change to ports, pins, pin order, outline, placement, clock tree or
TopMetal1, with 26 cells added, none removed, moved or resized, and 37
nets laid again. Every own check, the ECO's bridge check and the views'
read-backs passed on the same layout (record `runs/r28_release_1_3.rst`).
The whole chain then ran from a clean checkout: a clone of commit 47133fb
in an empty build folder ran `make eco2_release`, which rebuilt releases
1.1, 1.2 and 1.3 (each DEF, database and GDS byte for byte the
workspace's), and printed `RELEASE 1.3 PASSED` in 1 h 52 min: `signoff
run signoff/spfi_port_eco2.toml --release` SIGNOFF PASS (31 checks, lock
and record included), every own check, the six views' read-backs and the
bridge checks (record `runs/r29_release_1_3_clean.rst`). Commit 47133fb
is the release commit.

**Release 1.2, run r26.** `signoff run
signoff/spfi_port_eco1.toml --release` on commit 0761d86 in the workspace
(the same flow and configuration as commit 8699adf),
with the layout that `make eco1` built on r24's database, printed SIGNOFF
PASS (31 checks, the frozen table, `equiv` and `rtl` against the patched
RTL, DRC, LVS, goals, record and lock among them) with `signoff/pending`
and `tb/pending` empty. The frozen table found no change to ports, pins,
pin order, outline, placement (but the two swept gates), clock tree or
TopMetal1, with 6 cells added and 25 nets laid again (record
`runs/r26_release_1_2.rst`). `make eco1_release` then printed `RELEASE
1.2 PASSED` on a clean checkout of commit 8699adf (48 min 35 s), and on
this machine `make gds` and `make eco1` rebuilt releases 1.1 and 1.2
byte for byte (r27's record).

**Release 1.1, run r23.** `signoff run signoff/spfi_port.toml
--release` on a worktree of commit 2f83404 inside the workspace, with
the layout of that commit's flow, printed SIGNOFF PASS (30 checks passed, DRC, LVS, record and lock among them) with
`signoff/pending` empty, and `make own_checks` (every own check, the view
read-backs among them) and `make views` passed on the same layout (record
`runs/r23_release_1_1.rst`). The layout was built in two steps: r22's
flow of commit eb0debf through detailed routing, which the release commit
leaves unchanged, and then the ECO stages of the release commit on that
routed database. Run r24 then built release 1.1 with `make gds` in an
empty build folder on commit 83f7429, whose RTL, constraints and flow are
release 1.1's: the final DEF, database and GDS equal r23's byte for byte,
and `make signoff` passed (SIGNOFF PASS and every own check).

**Release 1.0.1** is r14's layout with new hand-off views. Run r17 built it
from a clean checkout of commit 93f2953 with `make gds` (the final DEF and
database byte for byte r14's), and `signoff run signoff/spfi_port.toml
--release` on that layout printed SIGNOFF PASS with `signoff/pending` empty;
`make views`, `make own_checks` and `make check_views_fails` passed (record
`runs/r17_release_1_0_1.rst`). **Release 1.0** is run r14's layout,
signed off with `--release` on commit d4485b4 (record
`runs/r14_signoff.rst`; run r15 rebuilt it from a clean checkout of commit
060216e).

**RTL freeze** was declared at commit e70cb13. Five changes followed it,
each for a report line or a failing check and each listed with its reason
in the specification's RTL freeze section and in review rows P1 to P5:
copies of the always-on clamp register by clamp group, the transmit parity
check registered a cycle later, the link reset held for 16 clock edges when
test mode is entered, March C- in the memory test, and clock gating of the
idle register groups (release 1.1), whose plan was reviewed before its RTL
(rows G1 to G5).

## Targets and results

The figures of release 1.3 come from run r28 (`signoff run
signoff/spfi_port_eco2.toml --record` and the own checks on the ECO's
layout; run r29 repeated them with `--release` on a clean checkout of
commit 47133fb), those of release 1.2 from run r26 and those of release 1.1 from
run r23, with `signoff run --release` and the own checks on each layout,
except where a row names another source. Release 1.0's figures are in the
record of run r14.

| Target | Limit | Release 1.3 (r28) | Release 1.2 (r26) | Release 1.1 (r23) |
|---|---|---|---|---|
| Throughput, 64-byte packets on all VCs | at most 900 (100 x cycles per packet) | 900 | 900 | 900 |
| Power at the peak workload (bench run `peak`) | at most 150 mW (release 1.1 goal) | 124.6 mW | 124.6 mW | 124.6 mW |
| Logic cells (buffers aside), `NUM_VC` nearest 30,000 | planned 30,000; sign-off allows 90,000 | 34,536 in the patched RTL's netlist; the ECO adds 2 gates and 24 ties to release 1.2's layout | 34,531; 5 gates and a buffer on release 1.1's layout | 34,621 at `NUM_VC` = 4 |
| Die area | at most 3,540,000 um2 | the same | the same | 3,537,539 um2 (1716.96 x 2060.35 um) |
| Utilization after placement with scan | 52% (51% to 53%) | 51.13% | 51.13% | 51.13% without the clock tree, delay cells and diodes |
| Clock insertion, slow corner | at most 3.0 ns | 2.145 ns | 2.145 ns | 2.146 ns |
| Clock skew over every clock pin, macros included | at most 0.6 ns | 0.497 ns | 0.497 ns | 0.498 ns |
| Clock slew at every tree pin, all corners and modes | at most 0.40 ns (SDC) | 0.319 ns | 0.319 ns | 0.319 ns |
| Setup, three modes, slow and fast corners, extracted | at least r14's +0.226 ns (release 1.1) | +0.2936 ns | +0.2936 ns | +0.294 ns |
| Hold, three modes, slow and fast corners, extracted | at least r14's +0.054 ns (release 1.1) | +0.0550 ns | +0.0550 ns | +0.0546 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | no pin over |
| Static IR drop per rail at the peak workload | 1.6% | `VSS` 0.57%, `VDD_CORE` 0.54%, `VDD_LINK` 0.10% | the same | the same |
| DRC (kit deck) and LVS | clean | clean | clean | clean |
| Final netlist against the synthesized netlist and the RTL | equal | equiv and rtl pass against the patched RTL | the same | equiv and rtl pass |
| Lane pins to receive-buffer write | at most 5 cycles | 5 | 5 | 5 |
| Isolation, four-state simulation of the final netlist | no unknown in the core | pass | pass | pass |
| No control output unknown after reset, final netlist | none | none | none | none |
| MBIST on all 12 macros, final netlist | pass | pass, 2,581 cycles | pass, 2,581 cycles | pass, 2,581 cycles |
| MBIST finds planted faults (stuck cells, address faults) | exactly the faulty macro | 8 of 8 cases | 8 of 8 cases | 8 of 8 cases |
| Byte parity flags a flipped parity bit | `ERR` bit 10 (transmit), 9 (receive) | both set, none without a fault | the same | the same |
| Scan shift through every chain | pass | 8 chains, 6,820 flip-flops | 8 chains, 6,820 flip-flops | 8 chains, 6,820 flip-flops |
| Hand-off views read back | pass | 6 of 6 read-backs pass | 6 of 6 read-backs pass | 6 of 6 read-backs pass |
| Line and branch coverage | 90% | 100% and 100% | 100% and 100% | 100% and 100% |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | 27 of 30 and 18 of 20 | 27 of 30 and 18 of 20 |
| `RESTARTS` and `TX_PKTS` as the interface note defines them | bench runs `linkoff` and `power_on` | pass | pass | wrong (7 errors of release 1.2's bench) |
| READY in the INIT hold dropped (`ERR` 0x001, one restart) | bench run `errors` | pass | wrong (12 errors of release 1.3's bench: `ERR` 0x005, `RESTARTS` 2) | not run (the classifier of release 1.2) |
| Every core access one that software issued, APB resets across a write | `make eco2_apb_reset` | 240 of 240 trials as issued, no violation | 155 violations a write (reads of 0x000, fields changed while seen) | not run (the bridge of release 1.2) |
| ECO size against the release before | release 1.3: at most 28 cells added, 140 nets laid again; release 1.2: 10 and 50 | 26 added, none removed, moved or resized, 37 nets | 6 added, 2 removed, none moved or resized, 25 nets | - |

Power is taken over the peak workload's window (1-byte packets at line
rate both ways with a new VC in every cycle, 20 us from 400 cycles after
link-up) at the typical corner. The macros count 82.8 mW of it: the drop
analysis adds to every macro its type's full read and write power at
133 MHz less the lowest simulated power of an instance of that type, as the
specification's drop budget says, which is 6.10 mW for a 256x32 and 3.29 mW
for a 256x16 macro on both layouts (8.11 and 4.41 mW at full access, 2.015
and 1.124 mW lowest simulated). Registers and the clock network took 78.3
mW in release 1.0 and 35.8 mW now (records `runs/r18_power_report.rst`
and `runs/r22_release_1_1_layout.rst`).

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

Release 1.3 closed two faults of release 1.2 (READY received in the INIT
hold arming the VCS check, and an APB reset alone changing the request
fields while the core could still copy them), as a functional ECO on
release 1.2's layout with its own sign-off configuration
(`signoff/spfi_port_eco2.toml`), run r28. Release 1.2 closed the two
register counts that disagreed with the interface note, as a functional
ECO on release 1.1's layout (`signoff/spfi_port_eco1.toml`), run r26.
The interface note also states the cases that it had left open: the
bridge's own reset edges and the wait states after an APB reset, which VC
holds data, the first round-robin choices after a core reset, repeated
valid time-outs, unnamed register bits, the dropped rest of a faulty
packet, when a memory test can start, INIT or READY with a nonzero
parameter byte, the most credit a far end may hold and the VCS rule after
a restart (documents only).

Release 1.1 closed the power goal (124.6 mW against 150 mW) with clock gates
whose plan was reviewed first, and the routing gap of release 1.0 at its
cause (run r22: +0.102 ns at global route, +0.079 ns routed before the ECO);
every target above is met on r23.

Open and known weaknesses:
- Hold slack exceeds release 1.0's by only 1.0 ps (releases 1.2 and 1.3,
  +0.0550 ns; release 1.1 +0.0546 ns).
- Not done in the ECOs, since the base layout is frozen: spare cells, and
  moving release 1.1's macro-output buffers (86 moved and 641 nets laid
  again by r23's ECO) into the stage that places them.
- The ECOs have no resizer repair: the new cells are sized and buffered by
  rule, and the stage stops if the finished layout misses the setup or hold
  goal. In release 1.3 the new `nor3_1` drives two gates 500 um apart at a
  slew of 1.3 ns (within the Liberty limit, +3.29 ns of setup slack).
- The change of release 1.3 in the classifier is found through a wire that
  the ECO keeps in a second synthesis of the patched RTL
  (`ECO2_KEPT`, `ECO2_SUBSTITUTE` in `eco/eco2.mk`), which names the
  register whose reading changed; without it the patch would copy 97
  gates. Which gates move is decided by trial and proof, but the wire and
  the register are named by hand.
- The detailed router's first pass on the released database reported 1,900
  Metal1 spacing faults that its own checker does not find there and
  rerouted 422 nets round them (run r25); the cause is not known, and the
  ECOs route their nets in a scratch session in which all other wires are
  fixed. Nets whose Metal1 or Metal2 wires crossed a new cell were laid
  again: ten in release 1.2 (one a clock leaf net), two in release 1.3,
  whose new cells avoid fill under such wires where a free run lies within
  50 um more.
- The bridge check (`make eco2_apb_reset`) models a master that is reset
  with the bridge; a master that keeps its transfer up through the reset is
  not covered, and on the repaired bridge the outcome "no access" never
  occurred in the 240 trials, since the synchronizer caught every request.
  During an APB reset the request fields still reload from a bus that
  holds its transfer, which gives the same values.
- Five mutants survive the bench. Three drop the reset of a register that
  a held reset on a running clock clears anyway within two edges
  (`u_credit` age of VC 3, the second power-good synchronizer stage, the
  lane queue's pop); no pin can tell them apart. One (`serve_left >= 2` in
  `u_rxbuf` made always true) only lets the first beat of some packets
  leave one cycle earlier; the specification states no latency from a
  buffer write to `m_axis` that it would break. The fifth inverts `~in_run`
  in `u_lane_tx.next_pops`: it differs at the pins only when the port
  enters RUN with no READY cycle taken by the PCS, and then drops one FILL
  cycle (credit is still zero), so the rest comes a cycle earlier; the
  interface note sets no start-up latency, so no check that follows it can
  tell them apart (run r26).
- MBIST reads port B only, so a fault on a macro's port A read path is not
  seen; the port never reads port A in use either.
- Of the clock gates: the MBIST captures and the APB response have no reset
  and hold their last load, the receive output queue's first entry is
  loaded in every cycle of the peak workload (every beat is written at the
  tail), `ERR`'s gate also opens for an event on a bit that is already set,
  and 99 core gate enables carry the core reset so that a simulation that
  starts in reset resets the gated registers.
- The worst clock slew rose from 0.182 to 0.319 ns (limit 0.40 ns) with the
  gates' own trees, and utilization fell to 51.13%, near the lower end of
  the floorplan check's window, since the gates removed about 2,600 enable
  multiplexers.
- The floorplan sizes the link region from the link's cell area, so release
  1.1's region is 16.32 um narrower than release 1.0's, and the taps over
  the core moved with the grid (16.32 um west, the eastern `VDD_CORE` tap
  29.28 um east; integration note).
- Placement is guided by region for the clamp strip, the link region, the
  clamp register copies and, from release 1.1, the register file with the
  counters and the bridge's core side. The band west of x = 650 um stays
  mostly empty, since nothing in the data flow pulls logic there.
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
(`checks/views.mk`), and `make check_views` reads each one back; `make
eco2_views` and `eco2_check_views` (`eco1_` for release 1.2) do the same for
an ECO's layout under `build/eco2/flow/views/`. Release 1.3's views were
built this way on r28's layout, release 1.2's on r26's and release 1.1's on
r23's, and 6 of 6 read-backs pass on each. They are written by the same
procedures as release 1.0.1's, one session for each corner, and the chip
top takes release 1.3's set whole, since its netlists, SPEF and GDS
changed:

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
derates (3.4 ps at most on r23), and checks each pin's supply against the
power-aware netlist; flat timing with the views' netlist, SPEF and SDC
gives the sign-off's worst setup and hold slack in all three modes at all
three corners, within 10 ps; the LEF's pins
against the plan and their antenna figures against the final DEF; both
netlists against the layout's instances, the SPEF and the kit; the UPF
against the power-aware netlist. Each but the file list is seen to fail on
a damaged view (`make check_views_fails`, ten cases). The integration note gives the
rest.

What changed in release 1.0.1 from release 1.0, where the views did not yet
show the chip top the block that was signed off:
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
| `make ci` | the test command (run by `.ci/run`): `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement with the floorplan check, `signoff run --early` on the placed database, release 1.3's patched copies with `signoff run signoff/spfi_port_eco2.toml --only lock,design,bench`, and `make eco2_apb_reset` |
| `make signoff` | the layout from the committed files to GDS, then `signoff run` whole and every own check (`make own_checks`); fails unless all pass |
| `make gds` | the flow to the routed, filled GDS under `build/flow/final/` (release 1.1's layout) |
| `make eco2_release` | release 1.3 from a clean checkout: `make gds`, `make eco1`, the patches, the ECO, `signoff run signoff/spfi_port_eco2.toml --release` beside `make eco2_views`, then every own check, the views' read-backs and the bridge check on the ECO's layout; ends on `RELEASE 1.3 PASSED` |
| `make eco2_gds` | release 1.3's ECO alone, on release 1.2's layout: patched copies under `build/eco2/source`, their synthesis (and one with the kept wire), the patch, the new cells, the scratch-session routing, finishing, timing and GDS under `build/eco2/flow/` |
| `make eco2_signoff`, `eco2_own_checks`, `eco2_views`, `eco2_check_views`, `eco2_layout_digest`, `eco2_picture` | the ECO's sign-off, own checks, views and read-backs, checksums, and windows of the layout round the new cells |
| `make eco2_apb_reset`, `eco2_apb_reset_fails` | the bridge alone in Icarus with APB resets swept across a write, on release 1.3's RTL and (to see it fail) on release 1.2's |
| `make eco1_release`, `eco1`, `eco1_signoff` and the other `eco1_` targets | the same for release 1.2 on release 1.1's layout; `make eco2` is the base flow's second repair round |
| `make model` | the two Murphi models (outside CI); `make model_faults` runs the broken variants |
| `make picture`, `picture_final` | the placed and the routed layout pictures; the placed one also writes where each unit's registers landed |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `eco2`, `final` | the flow, one stage each, databases under `build/flow/` |
| `make views`, `check_views` | the hand-off views of the final layout under `build/flow/views/`, and their read-back checks (`check_views_fails` runs each on a damaged view) |
| `make layout_digest` | checksums of the final DEF and database, and of the GDS without its header dates |
| `make own_checks` | every own check on the final layout |
| `make power_sources` | rewrites `signoff/spfi_port.sources.toml` from the grid stage's taps |
| `make power_report` | the peak workload's power by group, unit and register, from the sign-off's power run |
| `make macro_power` | each macro type's power at one read and one write a cycle |

A clean clone of commit 47133fb (release 1.3) ran `.ci/run` with an empty
HOME and no kit variables set in 850 s: the function checks (design, bench
15 of 15, mutants, coverage; the lock is not applicable in a clone outside
the workspace), the flow through detailed placement with the floorplan
check, the early sign-off of the placed database, release 1.3's patched
copies with the ECO configuration's design and bench checks, and the
bridge check: 5 passed, 0 failed. A clean clone of commit 99edbda (the
r29 record) passed the same way in 833 s; later commits change the README
and the records only.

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
| `signoff/` | sign-off configurations (release and ECO), locked limits, tap places and the pending list |
| `eco/` | the RTL and bench patches of a functional ECO, its design file and make fragment |
| `checks/` | the project's own sign-off scripts and their benches |
| `tests/cases/` | planted faults for the own scripts |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |
