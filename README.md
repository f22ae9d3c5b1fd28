# tx_gso

tx_gso is the transmit generic segmentation offload engine of the DPU, one
instance per 400GbE port. It takes super-packets of encapsulated IPv6 from the
transmit DMA on a 576-bit stream (64 bytes and their byte parity), walks their
headers (outer Ethernet, IPv6 and its extension headers, UDP with VXLAN or
GENEVE, inner Ethernet, IPv4 or IPv6, TCP or UDP), and sends one frame per MSS
of payload to the MAC, with every length, sequence number, identifier and
checksum rewritten. It is one hard block in ASAP7 at 1.0 GHz with 21 SRAM
macros, about 61,000 cells after synthesis and 88,000 as placed and routed.
Two revisions share one outline and pin placement: base, and final, which adds
inner BIG TCP. This repository holds the base revision; final is not started.

![routed base layout](doc/layout.png)

## Status

Not signed off. The base revision is routed to GDS and has had one whole
sign-off run (run base-9, commit f2ddd71), which passed setup and hold in the
functional mode at every corner, DRC, LVS, routing, power and the clock
checks. The open items are listed in `signoff/pending` and below. RTL freeze
is declared at commit RTL_FREEZE (see RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, slack at least 0 | +21.9 ps | base-9 sign-off |
| hold at FF, functional mode | at least 0 | +4.1 ps | base-9 sign-off |
| hold, shift mode | at least 0 | -63.7 ps at SS on the eight scan inputs (open) | base-9 sign-off |
| `segment_cycles` | at most 25 | 25 | bench, commit 95cad5e |
| `header_latency` | at most 8 | 8 | bench, commit 95cad5e |
| core insertion delay at SS | at most 350 ps | 469.3 ps (open) | base-9 clock report |
| skew over every sink, SRAM clock pins included | at most 80 ps | 70.2 ps at SS, 33.8 ps at FF | base-9 clock report |
| port registers from the mean arrival | at most 40 ps | 15.9 ps at SS, 11.8 ps at FF | base-9 clock report |
| SLVT share of cells | at most 32 % | 9.8 % (placed) | base-6 |
| utilization (plan's definition) | 48 % | 54.6 % routed in the first outline (open, outline grows at freeze) | base-9 |
| static IR drop per rail | at most 3 % | 7.6 % VDD, 6.1 % VSS (open) | base-9 sign-off |
| DRC, LVS, routing | clean | clean | base-9 sign-off |
| cells after synthesis | plan about 50,000; ceiling 150,000 | 60,762 | commit 95cad5e |

Timing figures rest on the SRAMs' typical-only Liberty views with a 10 %
derate, so they are estimates.

## Open items

- Shift-mode hold and the scan input buffers: the eight scan inputs have no
  port buffer and miss hold to the first flop of each chain.
- Clock insertion delay: the payload read and write clock gates' trees add
  about 200 ps below the spines.
- Static IR drop: the feed points of the parent's grid are an assumption, and
  the block's own grid must fit its share of the 3 %.
- The whole sign-off must run again on the current RTL, whose fixes for the
  stress traffic came after run base-9.
- One header-latency case under backlog (a single-segment super-packet whose
  payload ends in a header beat, queued behind 21 rows of earlier frames) was
  seen at 35 cycles against the specification's 30 in scratch stress traffic;
  it is described in doc/specification.rst and not yet in the committed cases.
- The final revision (inner BIG TCP) and the base-final pin comparison.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, registers, floorplan, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, four-state check, scan shift bench, macro and cell models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, generated test cases, make targets for the checks |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout stages (Tcl) and the floorplan, macro, pin and check scripts (Python) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, Verilator, KLayout and Python 3.11 with
pytest.

## Test and build

    bash .ci/run

is the test command. It runs the model tests, checks the committed test cases
against their generator, runs `signoff` on the lock, design, bench and
coverage and mutants, takes the layout through detailed placement, checks the
floorplan and scan targets (and that the check refuses a damaged copy),
shifts a pattern through every scan chain of the placed netlist, checks that
no control output is unknown after reset (RTL and placed netlist), proves the
placed netlist equal to the RTL, and runs `signoff --early` on the placed
design. It takes about ten minutes.

`make signoff` rebuilds the block from the checkout to GDS and runs the whole
sign-off and the project's own checks; `make handoff` writes the GDS, LEF,
Liberty for the slow and fast corners, netlist, SPEF and SDC under
`build/base/handoff/`. Make `build/` a link to a folder under `/var/cache`
first.
