#!/usr/bin/env python3
"""Write the surviving mutants and their controls as edited copies of the RTL."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Each edit's old text must occur exactly once in the file, so a change of the
# RTL stops the proofs instead of mutating the wrong line.
MUTANTS = {
    "9": {
        "file": "rtl/kse_fp_add.sv",
        "module": "kse_fp_add",
        "edits": [
            ("assign larger_mantissa = larger_zero ? 24'd0 :",
             "assign larger_mantissa = larger_zero ? 24'h08_0000 :"),
        ],
    },
    "9-control": {
        "file": "rtl/kse_fp_add.sv",
        "module": "kse_fp_add",
        "edits": [
            ("assign smaller_mantissa = smaller_zero ? 24'd0 :",
             "assign smaller_mantissa = smaller_zero ? 24'h08_0000 :"),
        ],
    },
    "13": {
        "file": "rtl/kse_axis_in.sv",
        "module": "kse_axis_in",
        "edits": [
            ("if (pop_done && !main_valid && !skid_valid && !line_end) begin",
             "if (pop_done && !1'b0 && !skid_valid && !line_end) begin"),
        ],
    },
    "13-control": {
        "file": "rtl/kse_axis_in.sv",
        "module": "kse_axis_in",
        "edits": [
            ("if (pop_done && !main_valid && !skid_valid && !line_end) begin",
             "if (pop_done && !main_valid && !skid_valid && !1'b0) begin"),
        ],
    },
    "14": {
        "file": "rtl/kse_lane_round.sv",
        "module": "kse_lane_round",
        "edits": [
            ("assign fits = (&kept[WIDTH-1:15]) ||",
             "assign fits = (&{kept[WIDTH-1:38], 1'b1, kept[36:15]}) ||"),
        ],
    },
    "14-control": {
        "file": "rtl/kse_lane_round.sv",
        "module": "kse_lane_round",
        "edits": [
            ("assign fits = (&kept[WIDTH-1:15]) ||",
             "assign fits = (&{kept[WIDTH-1:37], 1'b1, kept[35:15]}) ||"),
        ],
    },
    "29": {
        "file": "rtl/kse_out.sv",
        "module": "kse_out",
        "edits": [
            ("      pending_next[out_chain] = 1'b1;\n",
             "      pending_next[out_chain] = 1'b1;\n      pending_next[0] = 1'b1;\n"),
        ],
    },
    "29-control": {
        "file": "rtl/kse_out.sv",
        "module": "kse_out",
        "edits": [
            ("      pending_next[out_chain] = 1'b1;\n",
             "      pending_next[out_chain] = 1'b1;\n      pending_next[1] = 1'b1;\n"),
        ],
    },
    # A lost reset leaves a plain flip-flop on the clock, so the register moves
    # to a block of its own without the reset.
    "104": {
        "file": "rtl/kse_seq.sv",
        "module": "kse_seq",
        "edits": [
            ("      last_planned <= 1'b0;\n", ""),
            ("      last_planned <= plan_last;\n", ""),
            ("  // Line loaded\n",
             "  always_ff @(posedge clk) begin\n"
             "    if (grant_now) begin\n"
             "      last_planned <= plan_last;\n"
             "    end\n"
             "  end\n\n"
             "  // Line loaded\n"),
        ],
    },
    "104-control": {
        "file": "rtl/kse_seq.sv",
        "module": "kse_seq",
        "edits": [
            ("      loading <= 1'b0;\n      cur_line <= '0;\n", "      cur_line <= '0;\n"),
            ("        loading <= 1'b1;\n", ""),
            ("        loading <= 1'b0;\n", ""),
            ("  // Newest lines\n",
             "  always_ff @(posedge clk) begin\n"
             "    if (grant_now) begin\n"
             "      loading <= 1'b1;\n"
             "    end else if (line_end) begin\n"
             "      loading <= 1'b0;\n"
             "    end\n"
             "  end\n\n"
             "  // Newest lines\n"),
        ],
    },
    # As for 104, the lost reset leaves a plain flip-flop on the clock, which shifts
    # while the reset is asserted, since stall then reads 0
    "111": {
        "file": "rtl/kse_sched.sv",
        "module": "kse_sched",
        "edits": [
            ("        stage_pair_check[stage] <= 1'b0;\n", ""),
            ("      stage_pair_check[0] <= issue_go && next_pair_check;\n", ""),
            ("        stage_pair_check[stage] <= stage_pair_check[stage - 1];\n", ""),
            ("  always_ff @(posedge clk) begin\n    if (!stall) begin\n      stage_half[0] <= issue_half;\n",
             "  always_ff @(posedge clk) begin\n"
             "    if (!stall) begin\n"
             "      stage_pair_check[0] <= issue_go && next_pair_check;\n"
             "      for (int stage = 1; stage < 5; stage++) begin\n"
             "        stage_pair_check[stage] <= stage_pair_check[stage - 1];\n"
             "      end\n"
             "    end\n"
             "  end\n\n"
             "  always_ff @(posedge clk) begin\n    if (!stall) begin\n      stage_half[0] <= issue_half;\n"),
        ],
    },
    # The same register without reset, but holding its value while the reset is
    # asserted, as if its line were only taken out of the reset branch
    "111-control": {
        "file": "rtl/kse_sched.sv",
        "module": "kse_sched",
        "edits": [
            ("        stage_pair_check[stage] <= 1'b0;\n", ""),
            ("      stage_pair_check[0] <= issue_go && next_pair_check;\n", ""),
            ("        stage_pair_check[stage] <= stage_pair_check[stage - 1];\n", ""),
            ("  always_ff @(posedge clk) begin\n    if (!stall) begin\n      stage_half[0] <= issue_half;\n",
             "  always_ff @(posedge clk) begin\n"
             "    if (rst_n && !stall) begin\n"
             "      stage_pair_check[0] <= issue_go && next_pair_check;\n"
             "      for (int stage = 1; stage < 5; stage++) begin\n"
             "        stage_pair_check[stage] <= stage_pair_check[stage - 1];\n"
             "      end\n"
             "    end\n"
             "  end\n\n"
             "  always_ff @(posedge clk) begin\n    if (!stall) begin\n      stage_half[0] <= issue_half;\n"),
        ],
    },
    # Controls of the line rules replace the port inside the top, so they keep its name
    "rules-grant": {
        "file": "rtl/kse_axis_in.sv",
        "module": "kse_axis_in",
        "rename": False,
        "edits": [
            ("assign line_req = (state == REQUEST);", "assign line_req = (state != REQUEST);"),
        ],
    },
    "rules-end": {
        "file": "rtl/kse_axis_in.sv",
        "module": "kse_axis_in",
        "rename": False,
        "edits": [
            ("assign beat_final = main_last || (beat == 9'd511);",
             "assign beat_final = main_last || (beat != 9'd511);"),
        ],
    },
}


def mutate(name, out_dir):
    spec = MUTANTS[name]
    text = (ROOT / spec["file"]).read_text()
    for old, new in spec["edits"]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutant {name}: {count} matches of {old!r} in {spec['file']}, expected 1")
        text = text.replace(old, new)

    module = spec["module"]
    header = f"module {module} "
    if text.count(header) != 1:
        sys.exit(f"mutant {name}: module header of {module} not found once")
    if spec.get("rename", True):
        module += "_mutant"
        text = text.replace(header, f"module {module} ")

    target = out_dir / name / f"{module}.sv"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(f"// Generated by tests/formal/mutate.py from {spec['file']}, mutant {name}\n" + text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("names", nargs="*", default=sorted(MUTANTS))
    args = parser.parse_args()
    for name in args.names:
        if name not in MUTANTS:
            sys.exit(f"unknown mutant {name}")
        print(mutate(name, args.out))


if __name__ == "__main__":
    main()
