# tx_gso

tx_gso is the transmit generic segmentation offload engine of the DPU, one
instance per 400GbE port. It takes super-packets of encapsulated IPv6 from the
transmit DMA on a 576-bit stream (64 bytes and their byte parity), walks their
headers (outer Ethernet, IPv6 and its extension headers, UDP with VXLAN or
GENEVE, inner Ethernet, IPv4 or IPv6, TCP or UDP), and sends one frame per MSS
of payload to the MAC, with every length, sequence number, identifier and
checksum rewritten. It is one hard block in ASAP7 at 1.0 GHz with 21 SRAM
macros, about 61,000 cells after synthesis and 84,000 as placed and routed.
Two revisions share one outline (262.656 x 164.160 um) and one pin placement:
base, and final, which adds inner BIG TCP as a patch on the frozen base RTL
(`eco/`).

![routed base layout, run base-18, cells coloured by unit](doc/layout.png)

Routed base layout of run base-18. Each standard cell is coloured by its unit
(legend below the die); logic cells that lost their unit's name in synthesis
take the unit of most of their neighbours, and buffers and the clock tree are
grey. The SRAMs are outlined (payload banks A0 to A8 above B0 to B8, the
template's data_lo, data_hi and parity), and the black marks outside the die
edge are the pins.

## Status

Both revisions are signed off in one outline and pin placement. `make signoff`
ran as one call at commit 5b363a3, from a clean checkout whose `build/` was an
empty link: it built base and final to GDS, ran the project's own checks on
each routed netlist (floorplan check, clock report, scan shift through all
eight chains, four-state check), read SIGNOFF PASS for tx_gso-base and
tx_gso-final, and found every pin of the two revisions in the same place
(runs/signoff_release.rst). Its layouts are byte for byte base-18's and
final-1's, whose own sign-off records (runs/signoff_base18.rst,
runs/signoff_final1.rst) give the figures below, and runs/signoff.csv holds
them. The final's frozen check holds its ports, pins, pin order and outline
to the base's (runs/pin_comparison.rst). The base RTL is the RTL frozen at
95cad5e with three fixes, each made for a failing test and recorded in
runs/rtl_freeze.rst.

| target | limit | base (base-18; make signoff at 5b363a3) | final (final-1; the same run) | source |
|---|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C), both modes | 1.0 GHz, slack at least 0 | +32.9 ps | +11.3 ps | sign-off |
| hold at SS and FF, both modes | at least 0 | +24.6 ps at SS, +8.1 ps at FF | +25.3 ps at SS, +8.0 ps at FF | sign-off |
| `segment_cycles` | at most 25 | 25 | 25 (jumbo workload included) | bench, sign-off |
| `header_latency` | at most 8 | 8 | 8 | bench, sign-off |
| core insertion delay at SS, every sink | at most 350 ps | 312.5 ps (207.3 ps at FF) | 314.9 ps (213.3 ps at FF) | clock report |
| skew over every sink, SRAM clock pins included | at most 80 ps | 37.9 ps at SS, 32.4 ps at FF | 43.4 ps at SS, 37.1 ps at FF | clock report |
| port registers from their group's mean | at most 40 ps | 23.1 ps at SS, 14.5 ps at FF | 12.9 ps at SS, 9.5 ps at FF | clock report |
| clock slew, port skew | sign-off's limits | 31.6 ps, 18.5 ps | 27.9 ps, 15.7 ps | sign-off |
| static IR drop per rail, 2.5 mW per SRAM | at most 3 % | 2.48 % VDD, 1.88 % VSS | 2.48 % VDD, 1.99 % VSS | sign-off |
| outline | 1.6:1, at most 43,614 um2 | 262.656 x 164.160 um, 43,118 um2 | the same (frozen check) | floorplan check, sign-off |
| utilization (plan's definition) | 48 % base, 52 % final | 45.71 % | 48.39 % | floorplan check |
| band density | at most 62 % base, 68 % final | 48.1 % | 50.3 % | floorplan check |
| header window density (west of column 0) | at most 62 % | 50.3 % | 53.4 % | floorplan check |
| SLVT share of cells | at most 32 % | 12.1 % | 11.1 % | floorplan check |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| cells | plan about 50,000 (54,000 final) | 60,704 after synthesis, 78,050 placed | 68,305 after synthesis, 85,320 placed | sign-off |
| power on the sustained workload | | 144.9 mW, 112.3 mW of it in the 21 SRAMs | 147.8 mW, 112.3 mW of it in the SRAMs | sign-off |

The utilization lies below the plan's 48 % and 52 %: the outline was fixed
on base-13's routed cells, which carried about 4,500 more hold buffers than
the flow now adds (runs/hold_margin.rst), and the final's logic measures
5.9 % more routed cell area than the base's instead of the 8 % estimated.
Nothing was padded.

Timing, power and drop rest on the SRAMs' typical-only Liberty views (with a
10 % derate on their timing), so they are estimates. The drop also rests on
an assumed feed from the parent's straps, 21.6 um apart for each net
(doc/floorplan.rst). The 3 % is the block's own drop from those feed points
as the sign-off run measures it; no share of it is kept for the parent as a
target. tx_gso is one level with no partitions.

## Open items

- Two control mutants survive the mutation check: `gso_aligner.sv:246`
  (`hd_last` stuck at 1 in the dropped-beat branch, in both revisions) and
  `gso_walker.sv:692` (`b_d2_hi` loaded in every state, in the base's draw).
  Neither has a killing test. The aligner's is now proved equivalent by the
  equivalence checker at the ports of its unit of ingress and aligner:
  `make mutant-relation-equivalence` runs a chain of eight checks, each
  proved (13 min at 6ffe9a2), whose hints state the relation between the
  two; its twin finds the mutant that keeps dropping different. The step
  from the unit's ports to the block's is not proved. `make
  mutant-step-equivalence` compares the block with a copy that reads the
  unit through the unit's masks and gives no answer, at the payload
  buffer's write register, which a core reset loads from a row that the
  copy masks; its twin gives none either. The composition with the chain also rests on
  two conditions on the first cycles of the reset, read in the RTL
  (doc/verification.rst, section From the unit to the block). `make
  mutant-invariants` (in CI) proves the design's side of the argument by
  induction. The walker's
  survivor has no proof. A hand-made mutant of the final's RTL that drops
  the walker's wait for window row r+1 also survives the final's cases,
  because at `HDR_BYTES` = 192 that row is always in the window; no case
  runs at 256 or 320.
- The utilization is below the plan's figures (45.71 % base, 48.39 % final,
  against 48 % and 52 %), for the reasons above.
- The descriptor's jumbo flag (bit 39) awaits the customer's approval.

## Release 1.0

Release 1.0 is commit 5b363a3, the commit on which `make signoff` read
SIGNOFF PASS for both revisions in one call and `make handoff` then wrote
both revisions' views (runs/signoff_release.rst). Its signed-off layouts are
base-18 and final-1. The commits after it add that run's record, this
README's account of it and work on the open mutant; none of them changes
the RTL, the patches in `eco/`, the constraints, the layout scripts or the
sign-off configuration.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, registers, floorplan, final revision, integration, design review, verification |
| `rtl/` | SystemVerilog of the base revision, one module per file (frozen, with the changes recorded in `runs/rtl_freeze.rst`) |
| `eco/` | the final revision's patches to the frozen RTL and testbench |
| `tb/` | self-checking testbench, four-state check, scan shift bench, macro and cell models |
| `model/` | Python reference model of both revisions and the generator of `tests/cases/` |
| `tests/` | model tests, generated test cases, make targets for the checks |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout stages (Tcl), the pin order, and the floorplan, macro, pin, check and picture scripts (Python) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration with a part for each revision, the specification's locked limits, open items |
| `runs/` | table of runs, a record of each run that decided something, `signoff.csv` |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, Verilator, KLayout and Python 3 with
pytest.

## Test and build

    bash .ci/run

is the test command. It runs the model tests, checks the committed test cases
against their generator, runs `signoff` on the lock, design, bench, coverage
and mutants of the base and of the final revision, takes the base layout
through detailed placement, checks the floorplan and scan targets (and that
the check refuses a damaged copy), shifts a pattern through every scan chain
of the placed netlist, checks that no control output is unknown after reset
(RTL and placed netlist), proves the placed netlist equal to the RTL, and runs
`signoff --early` on the placed design.

`make signoff` builds both revisions from the checkout to GDS and, for each,
runs the floorplan check, the clock report, the scan shift and the four-state
check on the routed netlist, then the whole sign-off run (`make signoff
SIGNOFF_RECORD=--record` renews `runs/signoff.csv`). `make handoff` writes for
each revision the GDS, LEF, Liberty at SS and FF, routed netlist, SPEF and the
SDC of each mode under `build/<revision>/handoff/` (doc/integration.rst).
Make `build/` a link to a folder under `/var/cache` first.
