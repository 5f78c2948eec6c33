#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys

# Each copy drops its assertion section, takes its SRAM wrappers out as ports, so that a miter can give
# both sides one read data, and turns each clock gate into an enable of the registers behind it,
# because the solver steps every register on one clock.
WIDTHS = {"fqv_sram_256x128": (8, 128), "fqv_sram_256x32": (8, 32), "fqv_sram_64x256": (6, 256)}

# The surviving mutants, each as the text of the original line and its mutated form.
MUTANTS = {
    "compare": {
        "file": "fqv_compare.sv",
        "module": "fqv_compare",
        "original": "        format_ok_q[bind_slot]  <= 1'b0;\n",
        "mutated": "",
    },
    "fold": {
        "file": "fqv_fold.sv",
        "module": "fqv_fold",
        "original": "t_count_q <= t_count_q + 3'd1;",
        "mutated": "t_count_q <= (t_count_q + 3'd1) | 3'd4;",
    },
}

# The engine mutant sets second_q for every pass. The linear miter writes both forms of that
# register itself, so the engine must still hold the original form and read it in one place only.
ENGINE_SECOND = "second_q       <= enter_valid & (enter_kind == KIND_EXTERNAL);"
ENGINE_SECOND_USE = ".enter_second   (second_q)"

SOURCES = {
    "compare": [],
    "fold": ["fqv_fold_constants.sv", "fqv_mod_add.sv", "fqv_mod_sub.sv", "fqv_mod_half.sv"],
    "linear": ["fqv_round_constants.sv", "fqv_engine_csa.sv", "fqv_engine_reduce.sv"],
    "engine": ["fqv_round_constants.sv", "fqv_mod_add.sv", "fqv_mod_sub.sv", "fqv_mod_half.sv",
               "fqv_from_mont.sv", "fqv_mont_lane.sv", "fqv_engine_csa.sv", "fqv_engine_reduce.sv"],
}


def strip_checks(text):
    text = re.sub(r"`ifndef SYNTHESIS.*?`endif\n", "", text, flags=re.S)
    start = text.find("  // CHECKS")
    if start >= 0:
        text = text[:start] + text[text.rfind("endmodule"):]
    return text


def cut_srams(text):
    ports = []

    def replace(match):
        kind, name, body = match.groups()
        address_bits, data_bits = WIDTHS[kind]
        pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        lines = []
        for pin, direction, width in (("ce", "output", 1), ("we", "output", 1), ("addr", "output", address_bits),
                                      ("wdata", "output", data_bits), ("rdata", "input", data_bits)):
            port = "cut_%s_%s" % (name, pin)
            ports.append("  %s logic %s%s" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", port))
            if direction == "output":
                lines.append("  assign %s = %s;" % (port, pins[pin].strip()))
            else:
                lines.append("  assign %s = %s;" % (pins[pin].strip(), port))
        return "\n".join(lines) + "\n"

    text = re.sub(r"^  (fqv_sram_\w+)\s+(\w+)\s*\((.*?)\);\n", replace, text, flags=re.S | re.M)
    if ports:
        end = text.index("\n);", text.index("\nmodule "))
        text = text[:end] + ",\n" + ",\n".join(ports) + text[end:]
    return text


def ungate(text):
    gates = []

    def replace(match):
        body = match.group(2)
        pins = {pin: value.strip() for pin, value in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", body, re.S)}
        gates.append((pins["gated_clk"], pins["clk"]))
        return "  wire %s_open = (%s) | (%s) | (%s);\n" % (pins["gated_clk"], pins["enable"], pins["reset"],
                                                        pins["scan_en"])

    text = re.sub(r"^  fqv_clock_gate\s+(\w+)\s*\((.*?)\);\n", replace, text, flags=re.S | re.M)
    for gated, clock in gates:
        text, local = re.subn(r"always_ff @\(posedge %s\) begin" % re.escape(gated),
                              "always_ff @(posedge %s) if (%s_open) begin" % (clock, gated), text)
        text, ported = re.subn(r"\.clk(\s*)\(%s\)" % re.escape(gated),
                               r".clk\1(%s), .enable (%s_open)" % (clock, gated), text)
        if local + ported == 0:
            sys.exit("prepare.py: nothing behind the gated clock %s" % gated)
    return text


def enable_port(text):
    text, count = re.subn(r"always_ff @\(posedge clk\) begin", "always_ff @(posedge clk) if (enable) begin", text)
    if count == 0:
        sys.exit("prepare.py: no register block to put behind an enable")
    head = text.index("(", text.index("\nmodule "))
    return text[:head + 1] + "\n  input  logic              enable," + text[head + 1:]


def rename(text, old, new):
    text, count = re.subn(r"^module %s\b" % old, "module %s" % new, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("prepare.py: no module %s" % old)
    return text


def write(path, text):
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write the sources of the mutant proofs.")
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    for proof, files in SOURCES.items():
        folder = args.out / proof
        folder.mkdir(parents=True, exist_ok=True)
        for name in files:
            shutil.copy(args.rtl / name, folder / name)

    # COMPARE AND FOLD: ORIGINAL AND MUTANT
    for proof, mutant in MUTANTS.items():
        text = strip_checks((args.rtl / mutant["file"]).read_text())
        if text.count(mutant["original"]) != 1:
            sys.exit("prepare.py: the line that mutant %s changes is not in %s once" % (proof, mutant["file"]))
        mutated = text.replace(mutant["original"], mutant["mutated"])
        folder = args.out / proof
        write(folder / "original.sv", ungate(cut_srams(rename(text, mutant["module"], mutant["module"] + "_original"))))
        write(folder / "mutant.sv", ungate(cut_srams(mutated)))

    # ENGINE
    engine = (args.rtl / "fqv_perm_engine.sv").read_text()
    if engine.count(ENGINE_SECOND) != 1 or engine.count("(second_q)") != 1 or ENGINE_SECOND_USE not in engine:
        sys.exit("prepare.py: the engine no longer registers second_q as the linear miter assumes")
    linear = ungate((args.rtl / "fqv_engine_linear.sv").read_text())
    for folder in (args.out / "linear", args.out / "engine"):
        write(folder / "fqv_engine_linear.sv", linear)
        for name in ("fqv_linear_external.sv", "fqv_linear_internal.sv"):
            write(folder / name, enable_port((args.rtl / name).read_text()))
    write(args.out / "engine" / "fqv_engine_bank.sv", ungate((args.rtl / "fqv_engine_bank.sv").read_text()))
    write(args.out / "engine" / "fqv_perm_engine.sv", ungate(strip_checks(engine)))
    print("prepare.py: sources written to %s" % args.out)


if __name__ == "__main__":
    main()
