import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("spares.py")
INV = "INVx1_ASAP7_75t_R"
NAND = "NAND2xp5_ASAP7_75t_R"
TIELO = "TIELOx1_ASAP7_75t_R"
FLOP = "SDFHx1_ASAP7_75t_R"
MIX = [INV, NAND, FLOP]

LEF = f"""VERSION 5.8 ;
MACRO {INV}
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END {INV}
MACRO {NAND}
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END {NAND}
MACRO {FLOP}
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END {FLOP}
MACRO {TIELO}
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END {TIELO}
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_R
END LIBRARY
"""

ISLANDS = {"core_i01": (10.0, 10.0), "core_i02": (30.0, 10.0)}


class Layout:
    """Two complete islands among a field of inverters chained output to input."""

    def __init__(self):
        self.components = {}
        self.nets = {}
        self.plan = dict(ISLANDS)
        for island, (x, y) in ISLANDS.items():
            self.components[f"spare_{island}_inv1"] = (INV, x, y)
            self.components[f"spare_{island}_nand2"] = (NAND, x + 0.5, y)
            self.components[f"spare_{island}_tielo"] = (TIELO, x + 1.0, y)
            self.nets[f"spare_{island}_tie"] = [(f"spare_{island}_tielo", "L"), (f"spare_{island}_inv1", "A"),
                                                (f"spare_{island}_nand2", "A"), (f"spare_{island}_nand2", "B")]
            self.nets[f"spare_{island}_nand2_y"] = [(f"spare_{island}_nand2", "Y")]
            self.components[f"spare_{island}_sdff0"] = (FLOP, x + 1.5, y)
            self.nets[f"spare_{island}_tie"].append((f"spare_{island}_sdff0", "D"))
            self.nets.setdefault("clk", [("PIN", "clk")]).append((f"spare_{island}_sdff0", "CLK"))
        cells = [f"u_chain\\[{index}\\]" for index in range(27 * 13)]
        for index, name in enumerate(cells):
            self.components[name] = (INV, 1.0 + 1.5 * (index % 27), 1.0 + 1.5 * (index // 27))
        for index in range(len(cells) - 1):
            self.nets[f"n{index}"] = [(cells[index], "Y"), (cells[index + 1], "A")]
        self.nets["in"] = [("PIN", "in"), (cells[0], "A")]
        self.components["FILLER_0_1"] = ("FILLER_ASAP7_75t_R", 20.0, 0.0)

    def move(self, instance, pin, source, target):
        self.nets[source].remove((instance, pin))
        self.nets.setdefault(target, []).append((instance, pin))

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tiny ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 45000 25000 ) ;",
                 "ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 108 0 ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, (master, x, y) in self.components.items():
            lines.append(f"    - {name} {master} + SOURCE DIST + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
        lines += ["END COMPONENTS", "PINS 1 ;",
                  "    - in + NET in + DIRECTION INPUT + USE SIGNAL", "      + PORT",
                  "        + LAYER M4 ( -12 -12 ) ( 12 12 )", "        + PLACED ( 0 5000 ) N ;", "END PINS",
                  "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
                  "      + ROUTED M1 0 + SHAPE FOLLOWPIN ( 0 0 ) ( 45000 * )",
                  "      NEW M2 0 + SHAPE STRIPE ( 100 0 ) ( * 25000 ) ;", "END SPECIALNETS",
                  f"NETS {len(self.nets)} ;"]
        for name, connections in self.nets.items():
            groups = [f"( {instance} {pin} )" for instance, pin in connections]
            lines.append(f"    - {name} " + " ".join(groups[:2]))
            for start in range(2, len(groups), 2):
                lines.append("      " + " ".join(groups[start:start + 2]))
            lines += ["      + USE SIGNAL", "      + ROUTED M2 ( 100 200 ) ( 300 * )",
                      "      NEW M1 ( 100 200 ) VIA12 ;"]
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)

    def run(self, folder, *extra, definition=None):
        lef = folder / "cells.lef"
        lef.write_text(LEF)
        if definition is None:
            definition = self.text()
        (folder / "tiny.def").write_text(definition)
        plan = ["island\tregion\tx_um\ty_um"]
        plan += [f"{island}\t{island.split('_')[0]}\t{x}\t{y}" for island, (x, y) in self.plan.items()]
        (folder / "plan.tsv").write_text("\n".join(plan) + "\n")
        command = [sys.executable, str(SCRIPT), "--def", str(folder / "tiny.def"), "--lef", str(lef),
                   "--mix", *MIX, "--plan", str(folder / "plan.tsv"), "--regions", "core",
                   "--area-share", "1", "10", *extra]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout + result.stderr


def fail_line(output, name):
    lines = [line for line in output.splitlines() if line.startswith(f"FAIL {name}:")]
    assert lines, output
    return lines[0]


def test_clean_layout_passes(tmp_path):
    code, output = Layout().run(tmp_path, "--spare-file", str(tmp_path / "spares.tsv"))
    assert code == 0, output
    assert "FAIL" not in output
    for name in ("islands", "naming", "placement", "area share", "island mix", "tie nets", "spare inputs",
                 "spare outputs", "plan", "regions", "coverage"):
        assert f"PASS {name}\n" in output
    rows = (tmp_path / "spares.tsv").read_text().splitlines()
    assert rows[0].split("\t") == ["instance", "cell", "island", "region", "x_um", "y_um", "orientation",
                                   "tie_nets"]
    assert rows[1].split("\t") == ["spare_core_i01_inv1", INV, "core_i01", "core", "10.081", "10.135", "N",
                                   "A=spare_core_i01_tie"]
    assert rows[3].split("\t")[-1] == "CLK=clk,D=spare_core_i01_tie"
    assert rows[4].split("\t")[-1] == "L=spare_core_i01_tie"
    assert len(rows) == 9


def test_open_input(tmp_path):
    layout = Layout()
    layout.nets["spare_core_i01_tie"].remove(("spare_core_i01_nand2", "B"))
    code, output = layout.run(tmp_path)
    assert code == 1
    assert "spare_core_i01_nand2/B open" in fail_line(output, "spare inputs")


def test_flop_clock_tied(tmp_path):
    layout = Layout()
    layout.move("spare_core_i01_sdff0", "CLK", "clk", "spare_core_i01_tie")
    code, output = layout.run(tmp_path)
    assert code == 1
    assert "spare_core_i01_sdff0/CLK on tie net spare_core_i01_tie" in fail_line(output, "spare inputs")


def test_flop_clock_undriven(tmp_path):
    layout = Layout()
    layout.move("spare_core_i02_sdff0", "CLK", "clk", "floating_clock")
    code, output = layout.run(tmp_path)
    assert code == 1
    assert "spare_core_i02_sdff0/CLK on floating_clock, which nothing drives" in fail_line(output, "spare inputs")


def test_output_drives_a_cell(tmp_path):
    layout = Layout()
    layout.move("u_chain\\[5\\]", "A", "n4", "spare_core_i02_nand2_y")
    code, output = layout.run(tmp_path)
    assert code == 1
    assert "spare_core_i02_nand2/Y drives u_chain\\[5\\]/A" in fail_line(output, "spare outputs")


def test_planned_island_missing(tmp_path):
    layout = Layout()
    layout.plan["core_i03"] = (20.0, 20.0)
    code, output = layout.run(tmp_path)
    assert code == 1
    assert "core_i03 planned and absent from the DEF" in fail_line(output, "plan")


def test_island_lacks_a_kind(tmp_path):
    layout = Layout()
    del layout.components["spare_core_i02_nand2"]
    layout.nets["spare_core_i02_tie"] = [connection for connection in layout.nets["spare_core_i02_tie"]
                                         if connection[0] != "spare_core_i02_nand2"]
    del layout.nets["spare_core_i02_nand2_y"]
    code, output = layout.run(tmp_path)
    assert code == 1
    assert f"core_i02 lacks {NAND}" in fail_line(output, "island mix")
    assert "core_i02 lacks a kind of the mix" in fail_line(output, "plan")


def test_cell_beyond_radius(tmp_path):
    layout = Layout()
    layout.components["u_far"] = (INV, 44.0, 24.0)
    code, output = layout.run(tmp_path, "--radius", "15")
    assert code == 1
    assert "u_far, nearest island core_i02" in fail_line(output, "coverage")


def test_input_on_another_island_tie_net(tmp_path):
    layout = Layout()
    layout.move("spare_core_i02_inv1", "A", "spare_core_i02_tie", "spare_core_i01_tie")
    code, output = layout.run(tmp_path)
    assert code == 1
    assert ("spare_core_i02_inv1/A on spare_core_i01_tie, the tie net of island core_i01"
            in fail_line(output, "spare inputs"))
    assert "reaches spare_core_i02_inv1/A" in fail_line(output, "tie nets")


def test_area_share_out_of_range(tmp_path):
    code, output = Layout().run(tmp_path, "--area-share", "2.5", "3")
    assert code == 1
    assert "outside 2.5 to 3 %" in fail_line(output, "area share")


@pytest.mark.parametrize("line", [
    "    - u_bad INVx1_ASAP7_75t_R + PLACED ( 1500 ) N ;",
    "    - u_bad INVx1_ASAP7_75t_R + PLACED ( 1500 2000 ) Q ;",
    "    u_bad INVx1_ASAP7_75t_R + PLACED ( 1500 2000 ) N ;",
    "    - u_bad INVx1_ASAP7_75t_R + PLACED ( 1500 2000 ) N",
])
def test_unparseable_component(tmp_path, line):
    layout = Layout()
    text = layout.text().replace("END COMPONENTS", line + "\nEND COMPONENTS")
    code, output = layout.run(tmp_path, definition=text)
    assert code == 2
    assert "tiny.def:" in fail_line(output, "input")


def test_no_islands(tmp_path):
    layout = Layout()
    layout.components = {name: value for name, value in layout.components.items() if not name.startswith("spare_")}
    layout.nets = {name: [connection for connection in value if not connection[0].startswith("spare_")]
                   for name, value in layout.nets.items() if not name.startswith("spare_")}
    code, output = layout.run(tmp_path)
    assert code == 1
    fail_line(output, "islands")
    assert "no island holds every kind" in fail_line(output, "coverage")
