# tx_gso

tx_gso is the transmit generic segmentation offload engine of the DPU, one
instance per 400GbE port. It takes super-packets of encapsulated IPv6 from the
transmit DMA on a 576-bit stream (64 bytes and their byte parity), walks their
headers (outer Ethernet, IPv6 and its extension headers, UDP with VXLAN or
GENEVE, inner Ethernet, IPv4 or IPv6, TCP or UDP), and sends one frame per MSS
of payload to the MAC, with every length, sequence number, identifier and
checksum rewritten. It is one hard block in ASAP7 at 1.0 GHz with 21 SRAM
macros, about 61,000 cells after synthesis and 86,000 as placed and routed.
Two revisions share one outline and pin placement: base, and final, which adds
inner BIG TCP. This repository holds the base revision; final is not started.

![routed base layout, run base-9](doc/layout.png)

Routed base layout of run base-9 (base-13 differs only in buffers and clock-gate copies, not visible at this scale).

## Status

Not signed off. The base RTL is frozen at commit 95cad5e (runs/rtl_freeze.rst).
Its routed layout, run base-13, had a whole sign-off run (commit bf39978,
recorded in runs/signoff_base13.rst and runs/signoff.csv) that reads SIGNOFF
OPEN: every check passes but slack (one hold end at FF) and ir, which stand
in `signoff/pending` with the project's own misses. The figures below come
from that run and from the project's own scripts on the same layout.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, slack at least 0 | +15.0 ps | base-13 sign-off |
| hold, both modes, SS and FF | at least 0 | +2.3 ps at SS, -2.7 ps at FF on one SRAM address end (open) | base-13 sign-off |
| `segment_cycles` | at most 25 | 25 | bench, base-13 sign-off |
| `header_latency` | at most 8 | 8 | bench, base-13 sign-off |
| core insertion delay at SS | at most 350 ps | 400.6 ps (open) | clock report, base-13 |
| skew over every sink, SRAM clock pins included | at most 80 ps | 42.2 ps at SS, 38.2 ps at FF | clock report, base-13 |
| port registers from the mean arrival | at most 40 ps | 20.1 ps at SS, 12.3 ps at FF | clock report, base-13 |
| SLVT share of cells | at most 32 % | 10.1 % | floorplan check, base-13 |
| utilization (plan's definition) | 48 % | 54.0 % routed in the pre-freeze outline (open); 47.5 % in the frozen outline | floorplan check, base-13 |
| band density | at most 62 % | 55.8 % routed | floorplan check, base-13 |
| static IR drop per rail | at most 3 % | 3.44 % VDD, 3.12 % VSS (open) | base-13 sign-off |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | base-13 sign-off |
| cells | plan about 50,000 | 61,282 after synthesis, 85,965 placed | base-13 sign-off |
| power on the sustained workload | | 146.1 mW, 112 mW of it in the 21 SRAMs (the 2.5 mW each that the specification counts included) | base-13 sign-off |

Timing, power and drop rest on the SRAMs' typical-only Liberty views (with a
10 % derate on their timing), so they are estimates. The drop also rests on
an assumed feed from the parent's straps, 21.6 um apart (doc/floorplan.rst).
tx_gso is one level with no partitions, so flat timing across a hierarchy
does not apply.

## Open items

- Hold: one end, `u_payload.addr_q[1][7]` to the parity bank's address pin,
  misses by 2.7 ps at FF.
- Static IR drop: 3.44 % on VDD and 3.12 % on VSS at the parity SRAM, which
  reaches M6 through three narrow M5 straps of each net; the block's own grid
  must also fit its assumed share of 1.5 %.
- Clock insertion delay: 400.6 ps at SS against 350 ps, after copying the wide
  clock gates; the latest trees need about 190 ps below the spines.
- Utilization: the next layout run takes the frozen outline.
- One header-latency case under backlog (a single-segment super-packet whose
  payload ends in a header beat, queued behind about 21 rows of earlier
  frames) was seen at 35 cycles against the specification's 30 in scratch
  stress traffic; doc/specification.rst describes it, and it is not yet in
  the committed cases.
- One mutant survives (`gso_aligner.sv`, the dropped-beat state); it is argued
  equivalent at the ports in doc/verification.rst.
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
