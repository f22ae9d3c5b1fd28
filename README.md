# tx_gso

tx_gso is the transmit generic segmentation offload engine of the DPU, one
instance per 400GbE port. It takes super-packets of encapsulated IPv6 from the
transmit DMA on a 576-bit stream (64 bytes and their byte parity), walks their
headers (outer Ethernet, IPv6 and its extension headers, UDP with VXLAN or
GENEVE, inner Ethernet, IPv4 or IPv6, TCP or UDP), and sends one frame per MSS
of payload to the MAC, with every length, sequence number, identifier and
checksum rewritten. It is one hard block in ASAP7 at 1.0 GHz with 21 SRAM
macros, about 61,000 cells after synthesis and 86,000 as placed and routed.
Two revisions share one outline (260.064 x 162.540 um) and one pin placement:
base, and final, which adds inner BIG TCP as a patch on the frozen base RTL
(`eco/`).

![routed base layout, run base-29, cells coloured by unit](doc/layout.png)

Routed base layout of run base-29. Each standard cell is coloured by its unit
(legend below the die); logic cells that lost their unit's name in synthesis
take the unit of most of their neighbours, and buffers and the clock tree are
grey. The SRAMs are outlined (payload banks A0 to A8 above B0 to B8, the
template's data_lo, data_hi and parity), and the black marks outside the die
edge are the pins.

## Status

Both revisions are signed off in one outline and pin placement, and every
target below is met. The layouts are base-29 and final-8, laid out from the
RTL whose ingress holds a first beat behind a long segment's closing beat
and behind beats of an earlier super-packet left in the skid queue, and
whose segmenter counts its output register in the idle flag
(runs/rtl_freeze.rst, section Holds behind a closing beat and a queued
frame, and the idle flag). The first layout of the final, final-7, missed
setup by 14.9 ps on the path from `in_tvalid` to the ingress ready flop, and
final-8 is laid out from the final's patch that selects that flop's input by
the port's valid. The equivalence checker proved final-8's placed netlist
equal to the final RTL before that change (doc/final_revision.rst). `make
signoff THREADS=8` from a clean checkout of 82021d6 rebuilt both revisions
with routed DEFs byte for byte those of base-29 and final-8, and read
SIGNOFF PASS for tx_gso-base (28 passed, the lock included) and for
tx_gso-final (29 passed, the lock and the final's frozen check included).
Every pin of the two revisions is in the same place, and `make handoff`
wrote both revisions' views, whose SDCs matched the project's constraints on
all 5,798 slacks in each mode. runs/signoff_ingress_runs.rst records the
runs, and runs/signoff.csv holds their figures. The outline was resized at
e7b80f6 so that the routed base stands at the specification's 48 %
(runs/outline_resize.rst). The base RTL is the RTL frozen at 95cad5e with
the changes recorded in runs/rtl_freeze.rst, each made for a failing test.

| target | limit | base (base-29) | final (final-8) | source |
|---|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C), both modes | 1.0 GHz, slack at least 0 | +8.6 ps | +12.5 ps | sign-off |
| hold at SS and FF, both modes | at least 0 | +28.3 ps at SS, +4.2 ps at FF | +24.9 ps at SS, +5.8 ps at FF | sign-off |
| `segment_cycles` | at most 25 | 25 | 25 (jumbo workload included) | bench, sign-off |
| `header_latency` | at most 8 | 8 | 8 | bench, sign-off |
| core insertion delay at SS, every sink | at most 350 ps | 332.1 ps (227.5 ps at FF) | 319.9 ps (211.1 ps at FF) | clock report |
| skew over every sink, SRAM clock pins included | at most 80 ps | 62.9 ps at SS, 49.8 ps at FF | 48.0 ps at SS, 30.9 ps at FF | clock report |
| port registers from their group's mean | at most 40 ps | 24.6 ps at SS, 14.2 ps at FF | 12.8 ps at SS, 7.7 ps at FF | clock report |
| clock slew, port skew | sign-off's limits | 27.8 ps, 35.9 ps | 28.1 ps, 20.0 ps | sign-off |
| static IR drop per rail, 2.5 mW per SRAM | at most 3 % | 2.47 % VDD, 1.90 % VSS | 2.47 % VDD, 1.89 % VSS | sign-off |
| full scan: every flop in a chain but the reset synchronizer cells and the data synchronizers' first stages | all | 13,186 of 13,186 | 13,431 of 13,431 | floorplan check, scan shift |
| outline | 1.6:1, at most 43,614 um2 | 260.064 x 162.540 um, 42,271 um2 | the same (frozen check) | floorplan check, sign-off |
| utilization (plan's definition) | 48 % base, 52 % final | 47.75 % | 50.69 % | floorplan check |
| band density | at most 62 % base, 68 % final | 50.2 % | 52.1 % | floorplan check |
| header window density (west of column 0) | at most 62 % | 52.8 % | 56.2 % | floorplan check |
| SLVT share of cells | at most 32 % | 10.6 % | 9.0 % | floorplan check |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| cells | plan about 50,000 (54,000 final) | 61,458 after synthesis, 79,695 placed | 67,900 after synthesis, 86,814 placed | sign-off |
| power on the sustained workload | | 144.7 mW, 112.3 mW of it in the 21 SRAMs | 148.3 mW, 112.4 mW of it in the SRAMs | sign-off |

The final's utilization lies below the plan's 52 %, because both revisions
share the outline that puts the base at 48 %, and the final's logic measures
6.2 % more routed cell area than the base's instead of the 8 % estimated.
Nothing was padded. The routed base's cell area moves by about 2 % between
outlines with the hold buffers that the clock tree and global routing add,
so the outline was found by laying the base out in six outlines
(runs/outline_resize.rst).

Timing, power and drop rest on the SRAMs' typical-only Liberty views (with a
10 % derate on their timing), so they are estimates. The drop also rests on
an assumed feed from the parent's straps, 21.6 um apart for each net
(doc/floorplan.rst). The 3 % is the block's own drop from those feed points
as the sign-off run measures it; no share of it is kept for the parent as a
target. tx_gso is one level with no partitions.

## Open items

- Two control mutants survived the base's mutation draw: `gso_aligner.sv:246`
  (`hd_last` stuck at 1 in the dropped-beat branch, in both revisions) and
  `gso_walker.sv:692` (`b_d2_hi` loaded in every state). Neither has a
  killing test; both are proved equivalent to the design by the
  equivalence checker at the ports of their units, and neither proof yet
  reaches the block's ports in full.
  - The aligner's: `make mutant-relation-equivalence` runs a chain of eight
    checks on the unit of ingress and aligner, each proved (8 min at
    2307706), whose hints state the relation between the two; its twin
    finds the mutant that keeps dropping different. `make
    mutant-invariants` (in CI) proves the design's side of the argument by
    induction. The step from the unit's ports to the block's is proved but
    for one link. `make mutant-step-equivalence` (in CI) proves the block
    equal to a copy that reads the unit through its masks (40 s for each
    aligner, with `wr_row` passed), its twin finds a wrong mask different,
    and `make payload-row-proof` (in CI, with its twin) proves the `wr_row`
    mask changes nothing that the payload buffer returns. The remaining
    link, the chain carried to the block, rests on two conditions on the
    first cycles of the reset, read in the RTL. `make
    mutant-block-equivalence`, which would check it with the block's own
    reset path, gives no answer, and so does the unit's chain with the
    block's reset synchronizer in front of it (`make
    mutant-relation-reset-sync`) in two of its eight links. Held longer than
    six cycles, the reset gives the first of those two links an answer at
    some lengths and not at others, and the second none at any length
    tried, so neither condition is proved. From power-ups alike in both
    designs (`make mutant-relation-coupled`) the chain's relation link is
    proved but its four second-stage links give no answer, and `make
    mutant-unit-in-reset` (in CI, with its twin) proves the two units the
    same machine while their reset is held. A bounded open check of the whole
    block from power-ups alike, the reset synchronizers' retiming flops in
    any state (`make reset-window`, with its twin `make
    reset-window-fails`), proves that no port and no SRAM pin differs up
    to the first cycle after the core reset, and lists the 169 data
    registers of the aligner, walker, segmenter and merger that may still
    differ then. Open checks of each unit's reset insensitivity
    (`tests/unseen.py`, `make unseen`) carry the rest: the aligner's unit of
    design and mutant, every register the reset leaves unknown, is proved by
    k-induction (7 and 5 min at 008c637), and so is the walker with its
    differing registers unknown (2 min); the template, payload buffer, merger, egress
    and register block pass in CI (`make unseen-quick`, with the twin `make
    unseen-fails`). The segmenter's check still fails, on input sequences
    that its producers never send and on header outputs that the merger
    reads without their valid, so link 3 rests on it and on the composition
    of the units, read in the RTL. The block, synchronizer,
    power-ups-alike and segmenter targets are listed misses
    (doc/verification.rst, sections From the unit to the block, Power-ups
    alike and Reset insensitivity by unit).
  - The walker's: `make walker-relation-equivalence` (in CI) runs a chain of
    three checks on the walker, each proved (49 s at b595489), whose hints
    tie `b_d2_hi` to `f_din` and `f_v4` where the header pass reads it, and
    `make walker-invariants` (in CI) proves that bound on both walkers by
    induction. Its twin gives no answer on a mutant with a wrong bound and
    passes because the checker shows the relation false there; the bench and
    a 20-cycle bounded check find that mutant different. The step from the
    walker's ports to the block's is read in the RTL, not proved
    (doc/verification.rst, section Walker mutant). The final's draw judged
    the walker's mutant equivalent itself.
- The descriptor's jumbo flag (bit 39) awaits the customer's approval.
- Sign-off's crossing search cannot judge the register side's asynchronous
  clear (`req_q`, `reg_ack`, `reg_rdata`), which the reg_clk reset
  synchronizer's output asserts with `reg_rst_n` and releases on a `reg_clk`
  edge. It is listed in `signoff/tx_gso.toml` as a crossing of scheme
  `other` with its reason, which sign-off takes as listed and not verified.
  Its release is timed as recovery and removal in the sign-off's slack, and
  the bench's `reg_reset` run pulses `reg_rst_n` during 36 writes
  (doc/verification.rst, section Short reset pulses).

Closed since release 1.1: a hand-made mutant of the final's RTL that drops
the walker's wait for window row r+1 passed the final's bench, because at
`HDR_BYTES` = 192 that row is always in the window. The cases
`jumbo_window_256` and `jumbo_window_320` kill it: `make final-window-bench`
(in CI) passes on the final RTL at both windows, and `make
final-window-bench-fails` (in CI) finds the mutant different at both
(doc/verification.rst, section Header windows of 256 and 320 bytes).
Sign-off runs the bench at 192 only.

## Releases

The layouts base-29 and final-8 follow release 1.1 with the RTL changes for
the port faults, for dropped super-packets in a row and for the ingress
holds and the idle flag, the final's descriptor paths and its ready flop,
the port-buffer step of the global route, the crossing entry of the
register side, the hand-off SDC, the register side's flops in the scan
chains and the ECO stage's repair of the `scan_en` tree's slew
(runs/signoff_port_fixes.rst, runs/signoff_dropped_runs.rst,
runs/signoff_ingress_runs.rst). The outline, the pin placement and the
sign-off limits are those of release 1.1. No script or patch of an earlier
ECO is retired by these layouts: the ECO stage (`flow/eco.tcl`) is part of
the flow and ran on both. The previous signed-off layouts, base-28 and
final-6, were made at 14ea70a, and base-26 and final-5 at 193f1b8.

Release 1.1 is commit 4f9b0bc, on which `make signoff` read SIGNOFF PASS for
both revisions in the resized outline and `make handoff` wrote their views
(runs/signoff_resized.rst). Its signed-off layouts are base-25 and final-2.
Against release 1.0 it changes the outline, the pin positions along each
edge (the pin order and layers are unchanged) and the supplies' feed
points; the RTL, the patches in `eco/`, the constraints and the sign-off
limits are unchanged. The commits after it add the mutant checks, the cases
at header windows of 256 and 320 bytes with the bench's own `HDR_BYTES`
parameter, and their records. `make signoff` at bdc660d, after the bench
change, gave the same layouts byte for byte and SIGNOFF PASS for both.

Release 1.0 is commit 5b363a3, with layouts base-18 and final-1 in the
outline 262.656 x 164.160 um (runs/signoff_release.rst).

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
and mutants of the base and of the final revision, runs the final revision at
header windows of 256 and 320 bytes on its own cases and on the walker mutant
that these cases must find, takes the base layout through detailed placement,
checks the floorplan and scan targets (and that the check refuses a damaged
copy), shifts a pattern through every scan chain of the placed netlist,
checks that no control output is unknown after reset (RTL and placed
netlist), proves the placed netlist equal to the RTL, runs the proofs behind
the two surviving mutants (the invariants of the aligner and of the walker by
induction, each with a twin that must fail, the walker mutant's chain of
equivalence checks, the payload buffer's write-row proof and its twin, and
the block's equivalence with the copy that reads the aligner's unit through
its masks, the reset insensitivity of the template, payload buffer, merger,
egress and register block, and its two twins), and runs `signoff --early` on
the placed design. At fdfa952 it took 11 minutes on the present machine,
with the default of eight threads. At 82021d6 it passed all 25 steps in 30
minutes while two sign-off runs shared the machine. Yosys with SymbiYosys and Yices runs the open
proofs.

`make signoff` builds both revisions from the checkout to GDS and, for each,
runs the floorplan check, the clock report, the scan shift and the four-state
check on the routed netlist, then the whole sign-off run (`make signoff
SIGNOFF_RECORD=--record` renews `runs/signoff.csv`). `make handoff` writes for
each revision the GDS, LEF, Liberty at SS and FF, routed netlist, SPEF and the
SDC of each mode under `build/<revision>/handoff/` (doc/integration.rst).
Each SDC is written from the routed block with the clocks propagated and the
port budgets against their resolved reference pins, and is read back alone
against the project's constraints (`make handoff-sdc-fails` shows that check
refusing the earlier SDC, which only sourced the constraints).
Make `build/` a link to a folder under `/var/cache` first.
