# spfi_port

One port of a spacecraft router chip's SpaceFibre virtual-channel interface,
in IHP SG13G2 at 133 MHz. It takes eight characters per cycle from four 2.5
Gbaud lanes, sorts them into per-VC receive buffers and delivers packets on a
64-bit AXI4-Stream, and in the other direction sends AXI4-Stream packets on
the lanes against credit from the far end. It is one flat level of about
30,000 cells with 12 two-port SRAM macros, and its lane-side logic sits on
`VDD_LINK`, a supply that the board switches off for cold sparing.

FIGURES_PENDING

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, flow through placement, early sign-off, floorplan check |
| `make model` | the two Murphi models (outside CI) |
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
