#!/usr/bin/env python3
"""Proof that pn_generator's window_active needs no reset behind reset_sync.

Two copies of rtl/pn_generator.sv run side by side behind one reset_sync, the
second with the asynchronous clear of window_active taken out. Once the
internal reset has been low at a clock edge, the proof asks that pn and the
window are equal at every step, that window_active is equal whenever the
internal reset is high, and that every other register is equal. With
--scan-mode the synchronizer bypass is left free, and the proof must fail.
"""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

CLEARED = """    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_active <= 1'b0;
        end else begin
            window_active <= &active_history[25:10];
        end
    end"""

NOT_CLEARED = """    always_ff @(posedge clk) begin
        window_active <= &active_history[25:10];
    end"""

PAIR = """module pair (
    input logic clk,
    input logic rst_pin_n,
    input logic scan_mode_pin,
    input logic enable,
    input logic [22:0] seed
);
    logic rst_n;
    logic scan_mode;
    logic pn_a, pn_b, active_a, active_b;
    logic [15:0] window_a, window_b;
    logic [74:0] state_a, state_b;

    assign scan_mode = %s;

    reset_sync u_sync (.clk(clk), .rst_pin_n(rst_pin_n), .scan_mode(scan_mode), .rst_n(rst_n));
    pn_generator_cleared u_a (.state(state_a), .clk(clk), .rst_n(rst_n), .enable(enable), .seed(seed), .pn(pn_a),
                              .window(window_a), .window_active(active_a));
    pn_generator_not_cleared u_b (.state(state_b), .clk(clk), .rst_n(rst_n), .enable(enable), .seed(seed), .pn(pn_b),
                                  .window(window_b), .window_active(active_b));

    logic reset_seen = 1'b0;
    always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

    // While the reset is low, the cleared copy shows 0 at once and the other one from the next edge
    always_comb if (reset_seen) assert ({pn_a, window_a} == {pn_b, window_b});
    always_comb if (reset_seen && rst_n) assert (active_a == active_b);
    always_comb if (reset_seen) assert (state_a == state_b);
endmodule
"""

SBY = """[options]
mode %s
depth %d
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -sv -formal reset_sync.sv pn_generator_cleared.sv pn_generator_not_cleared.sv pair.sv
prep -top pair

[files]
%s
pn_generator_cleared.sv
pn_generator_not_cleared.sv
pair.sv
"""


def with_state_port(text, name):
    """The generator under another name, with its registers on one more output."""
    header = "module pn_generator ("
    assert text.count(header) == 1, "module header of pn_generator not found"
    text = text.replace(header, "module %s (\n    output logic [74:0] state," % name)
    return text.replace("endmodule", "    assign state = {lfsr, active, pn_history, active_history};\nendmodule")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "proofs", "window_active"),
                        help="work folder, emptied first")
    parser.add_argument("--scan-mode", action="store_true", help="leave scan_mode free; the proof must then fail")
    args = parser.parse_args()

    source = open(os.path.join(ROOT, "rtl", "pn_generator.sv")).read()
    if source.count(CLEARED) != 1:
        print("FAIL: the window_active register of rtl/pn_generator.sv is not in the expected form")
        return 1

    folder = os.path.realpath(args.out)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(folder, "pn_generator_cleared.sv"), "w") as handle:
        handle.write(with_state_port(source, "pn_generator_cleared"))
    with open(os.path.join(folder, "pn_generator_not_cleared.sv"), "w") as handle:
        handle.write(with_state_port(source.replace(CLEARED, NOT_CLEARED), "pn_generator_not_cleared"))
    with open(os.path.join(folder, "pair.sv"), "w") as handle:
        handle.write(PAIR % ("scan_mode_pin" if args.scan_mode else "1'b0"))

    # k-induction proves the pair, and a bounded search finds the trace where scan_mode is free
    mode, depth = ("bmc", 80) if args.scan_mode else ("prove", 4)
    with open(os.path.join(folder, "pair.sby"), "w") as handle:
        handle.write(SBY % (mode, depth, os.path.join(ROOT, "rtl", "reset_sync.sv")))

    result = subprocess.run(["sby", "-f", "pair.sby"], cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    done = [line for line in result.stdout.splitlines() if "DONE" in line]
    print(done[-1] if done else "sby printed no result, exit %d" % result.returncode)
    passed = result.returncode == 0 and bool(done) and "DONE (PASS" in done[-1]
    print("PASS" if passed else "FAIL", "(scan_mode free)" if args.scan_mode else "(scan_mode low)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
