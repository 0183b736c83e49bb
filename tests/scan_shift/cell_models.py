#!/usr/bin/env python3
"""Kit cell models for gate-level simulation"""

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

GROUPS = (
    ("AO", "211120"),
    ("INVBUF", "220122"),
    ("OA", "211120"),
    ("SEQ", "220123"),
    ("SIMPLE", "211120"),
)
VTS = ("LVT", "RVT", "SLVT")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.M)
MODULE = re.compile(r"^module\s+([A-Za-z0-9_]+)\s*\(", re.M)

# The statetable of latch_posedge_precontrol in the kit, rows CLK ENA SE : IQ
GATE_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"

GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"FAIL cell models: {message}")
    sys.exit(1)


def liberty_files(lib_dir, corner):
    files = []
    for vt in VTS:
        for group, version in GROUPS:
            stem = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{version}.lib"
            found = [lib_dir / stem, lib_dir / f"{stem}.gz"]
            found = [path for path in found if path.is_file()]
            if not found:
                fail(f"no Liberty file {stem}[.gz] in {lib_dir}")
            files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text):
    """Split a Liberty text into {cell name: cell text}."""
    starts = list(CELL.finditer(text))
    blocks = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        blocks[match.group(1)] = text[match.start():end]
    return blocks


def check_clock_gate(name, block):
    """Hold a clock gate to the behaviour that the hand model gives it."""
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?([a-z_]+)", block)
    if not kind or kind.group(1) != "latch_posedge_precontrol":
        fail(f"{name} is not a latch_posedge_precontrol clock gate")
    table = re.search(r'statetable\s*\(\s*"CLK ENA SE"\s*,\s*"IQ"\s*\)\s*\{\s*\\?\s*table\s*:\s*"([^"]*)"', block)
    if not table:
        fail(f"{name} has no statetable on CLK ENA SE")
    rows = " ".join(table.group(1).replace("\\", " ").replace(",", " , ").split())
    if rows != GATE_TABLE:
        fail(f"{name} has the statetable '{rows}', not the one modelled")
    output = re.search(r'pin\s*\(\s*GCLK\s*\)\s*\{[^}]*?state_function\s*:\s*"([^"]*)"', block, re.S)
    if not output or output.group(1).replace(" ", "") != "CLK&IQ":
        fail(f"{name} does not give GCLK as CLK & IQ")
    for pin, role in (("CLK", "clock_gate_clock_pin"), ("ENA", "clock_gate_enable_pin"), ("SE", "clock_gate_test_pin")):
        if not re.search(rf"pin\s*\(\s*{pin}\s*\)\s*\{{[^}}]*?{role}\s*:\s*true", block, re.S):
            fail(f"{name} has no {role} {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, type=Path, help="the kit's lib/NLDM folder")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    # List the kit's cells and pick out the clock gates
    files = liberty_files(args.lib_dir, args.corner)
    cells = {}
    for path in files:
        for name, block in cell_blocks(read_text(path)).items():
            cells[name] = block
    gates = sorted(name for name, block in cells.items() if "clock_gating_integrated_cell" in block)
    if not gates:
        fail("no clock gate found in the Liberty files")
    for name in gates:
        check_clock_gate(name, cells[name])
    print(f"cell models: {len(cells)} cells in {len(files)} Liberty files, {len(gates)} clock gates")

    # Translate every cell but the clock gates with Yosys
    args.output.parent.mkdir(parents=True, exist_ok=True)
    translated = args.output.with_suffix(".yosys.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    script += f"write_verilog -noattr {translated}"
    result = subprocess.run([args.yosys, "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped with status {result.returncode}: {(result.stderr or result.stdout).strip()[-400:]}")
    text = translated.read_text()
    modules = set(MODULE.findall(text))
    missing = sorted(set(cells) - set(gates) - modules)
    if missing:
        fail(f"yosys left out {len(missing)} cells other than clock gates, the first: {missing[0]}")
    leftover = sorted(set(gates) & modules)
    if leftover:
        fail(f"yosys translated the clock gate {leftover[0]}, which the hand model also defines")

    # Write the models with the clock gates added
    header = (
        "// Generated by tests/scan_shift/cell_models.py, do not edit.\n"
        f"// Cells of the ASAP7 {args.corner} Liberty files translated by Yosys read_liberty and\n"
        "// write_verilog, and the clock gates (which read_liberty leaves out) from the\n"
        "// generator's own latch model.\n"
        + "".join(f"//   {path.name}\n" for path in files)
    )
    body = "".join(GATE_MODEL.format(name=name) for name in gates)
    args.output.write_text(header + "\n" + text + "\n// Clock gates, latch_posedge_precontrol\n" + body)
    translated.unlink()
    print(f"cell models: wrote {len(modules) + len(gates)} modules to {args.output}")


if __name__ == "__main__":
    main()
