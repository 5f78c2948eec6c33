#!/usr/bin/env python3
import json
import os
import re
import shutil
import sys

SUPPLY = 0.63
LOAD_A = 1e-4                     # one load at the end of each rail's chain
KOHM_PER_UM = 0.02
KOHM_PER_CUT = 0.01
WIDTH_UM = 0.02

# Each rail is one chain from its M7 feed down to a single terminal, so every segment carries the load. VDD ends
# on an M4 pin shape of a block, VSS on the M1 pin of a standard cell. Feed x and the via cut counts of the chain.
RAILS = {"VDD": 20000, "VSS": 60000}
CUTS = {6: 49, 5: 4, 4: 2, 3: 2, 2: 3, 1: 3}

# The block is flipped (FN) and its strips stop short of one edge, so a wrong orientation moves the pin's mean.
# Placed at x + 9 um, its first strip runs from x + 9 to x + 12.5 um at y = 11 um and centres on x + 10.75 um.
CELLS_LEF = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS

MACRO ram_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4 BY 4 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.5 0.952 4 1.048 ;
        RECT 0.5 1.952 4 2.048 ;
    END
  END VDD
  OBS
    LAYER M4 ;
      RECT 0 0 4 4 ;
  END
END ram_case

MACRO cell_case
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.108 BY 0.27 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M1 ;
        RECT 0 -0.009 0.108 0.009 ;
    END
  END VSS
END cell_case

END LIBRARY
"""
COMPONENTS = """\
COMPONENTS 2 ;
    - u_ram ram_case + FIXED ( 29000 10000 ) FN ;
    - u_far cell_case + PLACED ( 72000 11000 ) N ;
END COMPONENTS
"""

DEF_VIAS = """\
VIAS 6 ;
    - via1_case + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18 + ROWCOL 1 3 ;
    - via23_case + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 )
       + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - via34_case + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 )
       + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - via45_case + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 )
       + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via56_case + RECT M5 ( -60 -60 ) ( 60 60 ) + RECT M6 ( -52 -80 ) ( 52 80 )
       + RECT V5 ( 17 17 ) ( 41 49 ) + RECT V5 ( -41 17 ) ( -17 49 )
       + RECT V5 ( 17 -49 ) ( 41 -17 ) + RECT V5 ( -41 -49 ) ( -17 -17 ) ;
    - via67_case + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46 + ROWCOL 7 7 ;
END VIAS
"""


def rail_net(rail, x):
    text = """\
    - {rail} ( * {rail} ) + USE {use}
      + ROUTED M7 544 + SHAPE STRIPE ( {x} 14000 ) ( {x} 26000 )
      NEW M6 544 + SHAPE STRIPE ( {x} 21000 ) ( {x10} 21000 )
      NEW M5 120 + SHAPE STRIPE ( {x10} 11000 ) ( {x10} 21000 )
      NEW M6 0 + SHAPE STRIPE ( {x} 21000 ) via67_case
      NEW M5 0 + SHAPE STRIPE ( {x10} 21000 ) via56_case
      NEW M4 0 + SHAPE STRIPE ( {x10} 11000 ) via45_case"""
    if rail == "VSS":
        text += """
      NEW M2 18 + SHAPE FOLLOWPIN ( {x} 11000 ) ( {x20} 11000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( {x} 11000 ) ( {x20} 11000 )
      NEW M3 0 + SHAPE STRIPE ( {x10} 11000 ) via34_case
      NEW M2 0 + SHAPE STRIPE ( {x10} 11000 ) via23_case
      NEW M1 0 + SHAPE FOLLOWPIN ( {x12} 11000 ) via1_case"""
    return (text + " ;\n").format(rail=rail, use="POWER" if rail == "VDD" else "GROUND", x=x, x10=x + 10000,
                                   x12=x + 12000, x20=x + 20000)


def chain(rail, x):
    """Segments (layer0, x0, y0, layer1, x1, y1, ohms) from the feed down to the terminal node."""
    um = x / 1000.0
    per_square = KOHM_PER_UM * 1000 * WIDTH_UM
    per_cut = KOHM_PER_CUT * 1000
    upper = [
        (7, um, 20.0, 7, um, 21.0, per_square * 1.0 / 0.544),
        (6, um, 21.0, 7, um, 21.0, per_cut / CUTS[6]),
        (6, um, 21.0, 6, um + 10, 21.0, per_square * 10.0 / 0.544),
        (5, um + 10, 21.0, 6, um + 10, 21.0, per_cut / CUTS[5]),
        (5, um + 10, 21.0, 5, um + 10, 11.0, per_square * 10.0 / 0.12),
        (4, um + 10, 11.0, 5, um + 10, 11.0, per_cut / CUTS[4]),
    ]
    if rail == "VDD":
        return upper + [(4, um + 10, 11.0, 4, um + 10.75, 11.0, per_square * 0.75 / 0.096)]
    return upper + [
        (3, um + 10, 11.0, 4, um + 10, 11.0, per_cut / CUTS[3]),
        (2, um + 10, 11.0, 3, um + 10, 11.0, per_cut / CUTS[2]),
        (2, um + 10, 11.0, 2, um + 12, 11.0, per_square * 2.0 / 0.018),
        (1, um + 12, 11.0, 2, um + 12, 11.0, per_cut / CUTS[1]),
    ]


# The voltage table gives each terminal on M1 at the mean of its pin shapes' centres, as the sign-off solver does.
TERMINALS = {"VDD": ("u_ram", 10.75, 11.5), "VSS": ("u_far", 12.054, 11.0)}


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def clean_case(folder):
    nets = "".join(rail_net(rail, x) for rail, x in RAILS.items())
    write(folder + "/layout/final.def",
          "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN grid_case ;\n"
          "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 40000 ) ;\n" + DEF_VIAS + COMPONENTS
          + "SPECIALNETS 2 ;\n" + nets + "END SPECIALNETS\nEND DESIGN\n")
    write(folder + "/cells.lef", CELLS_LEF)

    for rail, x in RAILS.items():
        rows = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"]
        total = 0.0
        for layer0, x0, y0, layer1, x1, y1, ohms in chain(rail, x):
            rows.append("M%d,%.4f,%.4f,M%d,%.4f,%.4f,%.3e" % (layer0, x0, y0, layer1, x1, y1, LOAD_A))
            total += ohms * LOAD_A
        write("%s/ir/%s.current.csv" % (folder, rail), "\n".join(rows) + "\n")
        worst = SUPPLY - total if rail == "VDD" else total
        near = SUPPLY - total / 2 if rail == "VDD" else total / 2
        instance, offset, y = TERMINALS[rail]
        write("%s/ir/%s.voltage.csv" % (folder, rail),
              "Instance,Terminal,Layer,X location,Y location,Voltage\n"
              "%s,%s,M1,%.4f,%.4f,%.6f\nu_near,%s,M1,%.4f,11.0000,%.6f\n" % (
                  instance, rail, x / 1000.0 + offset, y, worst, rail, x / 1000.0 + 10.5, near))

    sources = {rail: [["M7", x / 1000.0, 20.0]] for rail, x in RAILS.items()}
    write(folder + "/signoff.toml", "[power]\nsources.VDD = %s\nsources.VSS = %s\n" % (
        json.dumps(sources["VDD"]), json.dumps(sources["VSS"])))
    write(folder + "/rc.tcl", "".join("set_layer_rc -layer M%d -resistance %g -capacitance 0.1\n"
                                      % (layer, KOHM_PER_UM) for layer in range(1, 8))
          + "".join("set_layer_rc -via V%d -resistance %g\n" % (level, KOHM_PER_CUT) for level in range(1, 7)))
    write(folder + "/tech.lef", "".join("LAYER M%d\n  TYPE ROUTING ;\n  WIDTH %g ;\nEND M%d\n\n"
                                        % (layer, WIDTH_UM, layer) for layer in range(1, 8)))

    instances = [
        ("u_engine.u_state_reg", "DFFHQNx1_ASAP7_75t_R", 2e-5, 1e-6, 1e-7),
        ("u_engine._12_", "NAND2xp5_ASAP7_75t_R", 3e-6, 4e-6, 5e-8),
        ("u_engine.u_gate.u_icg", "ICGx1_ASAP7_75t_R", 1e-6, 1e-7, 1e-8),
        ("u_slot0.u_sram.u_macro", "fakeram_case", 2.8e-3, 1e-7, 1.3e-4),
        ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 3e-5, 4e-5, 1e-7),
        ("hold12", "BUFx2_ASAP7_75t_R", 1e-7, 2e-7, 1e-8),
        ("rebuffer3", "BUFx2_ASAP7_75t_R", 5e-7, 8e-7, 2e-8),
        ("input1", "BUFx2_ASAP7_75t_R", 2e-7, 3e-7, 1e-8),
        ("FILLER_0_1", "FILLERxp5_ASAP7_75t_R", 0.0, 0.0, 0.0),
    ]
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    total = 0.0
    for name, cell, internal, switching, leakage in instances:
        lines.append("%s\t%s\t%r\t%r\t%r\t%r" % (name, cell, internal, switching, leakage,
                                                 internal + switching + leakage))
        total += internal + switching + leakage
    write(folder + "/power/instances.tsv", "\n".join(lines) + "\n")
    write(folder + "/report.json", json.dumps({"figures": {"power_mw": total * 1e3 + 3.5}}) + "\n")
    write(folder + "/limits.toml", "[power]\nmacro_mw = { fakeram_case = 3.5 }\n")


def variant(base, folder, name, path, edit):
    target = "%s/%s" % (folder, name)
    shutil.copytree(base, target)
    full = "%s/%s" % (target, path)
    if edit is None:
        os.remove(full)
        return
    with open(full) as handle:
        text = handle.read()
    with open(full, "w") as handle:
        handle.write(edit(text))


def drop_column(number):
    return lambda text: "\n".join(line if index != number else line.rsplit(",", 1)[0]
                                  for index, line in enumerate(text.split("\n")))


def without_vdd(text):
    head, rest = text.split("    - VDD", 1)
    return head + "    - VSS" + rest.split("    - VSS", 1)[1]


def main():
    folder = sys.argv[1]
    base = folder + "/clean"
    clean_case(base)

    # IR CASES
    polygon = "+ USE POWER + POLYGON M7 ( 0 0 ) ( 1 1 ) ( 2 0 )"
    variant(base, folder, "ir_cut", "ir/VDD.current.csv", lambda text: text[:len(text) // 2])
    variant(base, folder, "ir_column", "ir/VDD.current.csv", drop_column(4))
    variant(base, folder, "ir_number", "ir/VSS.current.csv", lambda text: text.replace("1.000e-04", "1.0e-O4", 1))
    variant(base, folder, "ir_no_voltage", "ir/VSS.voltage.csv", None)
    variant(base, folder, "ir_no_rail", "layout/final.def", without_vdd)
    variant(base, folder, "ir_polygon", "layout/final.def", lambda text: text.replace("+ USE POWER", polygon))
    variant(base, folder, "ir_mismatch", "ir/VDD.voltage.csv",
            lambda text: re.sub(r"(?m)^(u_ram,.*),[0-9.]+$", r"\1,0.600000", text))
    variant(base, folder, "ir_no_feed", "signoff.toml", lambda text: text.split("sources.VSS")[0])

    # Block terminal
    variant(base, folder, "ir_pin_point", "ir/VDD.voltage.csv",
            lambda text: text.replace("u_ram,VDD,M1,30.7500,11.5000", "u_ram,VDD,M1,30.7500,11.0000"))
    variant(base, folder, "ir_pin_layer", "cells.lef",
            lambda text: text.replace("LAYER M4 ;\n        RECT 0.5", "LAYER M3 ;\n        RECT 0.5"))
    variant(base, folder, "ir_no_pin", "cells.lef", lambda text: re.sub(r"(?s)  PIN VDD\n.*?  END VDD\n", "", text))
    variant(base, folder, "ir_unplaced", "layout/final.def",
            lambda text: text.replace("+ FIXED ( 29000 10000 ) FN", "+ UNPLACED"))

    # POWER CASES
    variant(base, folder, "power_no_total", "report.json", lambda text: text.replace("power_mw", "total_mw"))
    variant(base, folder, "power_column", "power/instances.tsv", lambda text: text.replace("\t0.0\n", "\n", 1))
    variant(base, folder, "power_cut", "power/instances.tsv", lambda text: text[:len(text) - 30])
    variant(base, folder, "power_no_macro", "limits.toml", lambda text: text.replace("macro_mw", "macro_note"))
    variant(base, folder, "power_off", "report.json", lambda text: text.replace('"power_mw": ', '"power_mw": 1'))
    variant(base, folder, "power_no_table", "power/instances.tsv", None)


if __name__ == "__main__":
    main()
