#!/usr/bin/env python3
"""Variants of the aligner for the chain of equivalence checks on the aligner mutant (tools/tools.mk,
mutant-relation-equivalence). Each variant differs from its source only in registers that are not read before they
are written again, and each step of the chain is checked, so the chain holds for the aligner as written.

tests/mutant_variants.py SOURCE DEST CHANGE...

SOURCE is an aligner whose clock gates tests/mutant_proof.py has replaced by enables. DEST has these changes:
  --stage2-loads  a load of the second stage without a step (st_valid low, which only a reset makes) stores fixed
                  values: the data, parity and error bits of each lane the complement of the lane's unrotated
                  input, and s2_first zero; the lanes' valid bits are loaded as before. The second stage is read
                  only while s2_valid is high, which such a load clears.
  --rotation      the lanes are rotated, and s2_hi is set, by st_rot only with a step, and as for no rotation
                  without one; the loads of --stage2-loads (which it needs) read only the lanes' valid bits then,
                  which are clear whatever the rotation.
  --idle-resets   the segment registers, which an idle aligner replaces by their idle values wherever it reads them,
                  reset to other values than the idle ones.
"""
import sys
from pathlib import Path

ROTATION = [
    ("  logic [6:0]  st_rot;\n",
     "  logic [6:0]  st_rot;\n  logic [6:0]  st_rot_e;\n  assign st_rot_e = st_valid ? st_rot : 7'd64;\n"),
    ("        rot_stage[s+1][o] = st_rot[s] ?", "        rot_stage[s+1][o] = st_rot_e[s] ?"),
    ("    s2_hi       <= ~((64'd1 << (7'd64 - st_rot)) - 64'd1) | ((st_rot == 7'd64) ? '1 : '0);",
     "    s2_hi       <= ~((64'd1 << (7'd64 - st_rot_e)) - 64'd1) | ((st_rot_e == 7'd64) ? '1 : '0);"),
]

STAGE2 = [
    ("  logic [10:0] lane_rot [64];\n",
     "  logic [10:0] lane_rot [64];\n  logic [10:0] lane_junk [64];\n"
     "  always_comb for (int l = 0; l < 64; l++) lane_junk[l] = {lane_rot[l][10], ~lane_in[l][9:0]};\n"),
    ("    s2_lane     <= lane_rot;", "    s2_lane     <= st_valid ? lane_rot : lane_junk;"),
    ("    s2_first    <= st_first;", "    s2_first    <= st_valid & st_first;"),
]

IDLE_RESETS = [
    ("      seg_lo        <= '0;", "      seg_lo        <= 17'd1;"),
    ("      rot           <= 7'd64;", "      rot           <= 7'd0;"),
    ("      seg_started   <= 1'b0;", "      seg_started   <= 1'b1;"),
    ("      seg_first     <= 1'b1;", "      seg_first     <= 1'b0;"),
    ("      flush_pending <= 1'b0;", "      flush_pending <= 1'b1;"),
    ("      piece_rows    <= '0;", "      piece_rows    <= 9'd1;"),
    ("      piece_first   <= 1'b1;", "      piece_first   <= 1'b0;"),
]


CHANGES = {"--stage2-loads": STAGE2, "--rotation": ROTATION, "--idle-resets": IDLE_RESETS}


def main():
    if len(sys.argv) < 4 or not set(sys.argv[3:]) <= set(CHANGES) or (
            "--rotation" in sys.argv and "--stage2-loads" not in sys.argv):
        sys.exit(__doc__)
    text = Path(sys.argv[1]).read_text()
    edits = [edit for change in CHANGES if change in sys.argv[3:] for edit in CHANGES[change]]
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{sys.argv[1]}: '{old.strip()}' found {text.count(old)} times, expected once")
        text = text.replace(old, new)
    Path(sys.argv[2]).write_text(text)


if __name__ == "__main__":
    main()
