#!/usr/bin/env python3
"""Write the flow's technology set-up for IHP SG13G2 from the installed kit."""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MACRO_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}

# Each level's routing layers and supply layers
LEVELS = {
    "dmsc_part": {"signal": ("Metal2", "Metal5"), "clock": ("Metal3", "Metal5"),
                  "pins_vertical": ["Metal2", "Metal4"], "pins_horizontal": ["Metal3", "Metal5"],
                  "grid": ["Metal1", "Metal5", "TopMetal1"], "supply_pins": ["TopMetal1"]},
    "dmsc_top": {"signal": ("Metal2", "TopMetal1"), "clock": ("Metal3", "TopMetal1"),
                 "pins_vertical": ["Metal2", "Metal4"], "pins_horizontal": ["Metal3", "Metal5"],
                 "grid": ["Metal1", "Metal5", "TopMetal1", "TopMetal2"], "supply_pins": ["TopMetal2"]},
}

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
ALWAYS_OFF = re.compile(r"^sg13g2_(sighold|antennanp|fill_\d+|decap_\d+|lgcp_\d+|ebufn_\d+|einvn_\d+|IOPad.*)$")
DELAY = re.compile(r"^sg13g2_dlygate")
DRIVE = re.compile(r"^(sg13g2_\w+?)_(\d+)$")


def liberty_cells(path):
    """Cell name, sequential flag and dont_use flag of each cell in a Liberty file."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                sys.exit(f"tech.py: unbalanced braces in {path} at cell {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        cells[match.group(1)] = {
            "sequential": re.search(r"^\s*(ff|latch|clock_gating_integrated_cell)\b", body, re.M) is not None,
            "dont_use": re.search(r"^\s*dont_use\s*:\s*true", body, re.M) is not None,
        }
    if not cells:
        sys.exit(f"tech.py: no cells read from {path}")
    return cells


def lef_layers(path):
    """Width, sheet resistance and capacitances of each routing layer in the technology LEF."""
    layers = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] == "WIDTH" and len(words) == 3:
            layers[name]["width"] = float(words[1])
        elif name and words[:2] == ["RESISTANCE", "RPERSQ"]:
            layers[name]["rpersq"] = float(words[2])
        elif name and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            layers[name]["cpersq"] = float(words[2])
        elif name and words[0] == "EDGECAPACITANCE":
            layers[name]["edge"] = float(words[1])
    return layers


def kit_rc(path):
    """Per-layer resistance and capacitance fitted for OpenROAD, as the kit's LibreLane set-up gives them."""
    values = {}
    pattern = re.compile(r'^dict set ::env\(LAYERS_RC\) "\*" (\w+) (res|cap) ([0-9.Ee+-]+)')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            values.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
    via = {}
    pattern = re.compile(r'^dict set ::env\(VIAS_R\) "\*" (\w+) res ([0-9.Ee+-]+)')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            via[match.group(1)] = float(match.group(2))
    return values, via


def write_if_changed(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    cells_dir = kit / "libs.ref" / "sg13g2_stdcell"
    sram_dir = kit / "libs.ref" / "sg13g2_sram"
    tech_lef = cells_dir / "lef" / "sg13g2_tech.lef"
    cell_lef = cells_dir / "lef" / "sg13g2_stdcell.lef"
    librelane = kit / "libs.tech" / "librelane" / "config.tcl"

    libs = {corner: [cells_dir / "lib" / f"sg13g2_stdcell_{suffix}.lib"] for corner, suffix in CORNERS.items()}
    for corner, suffix in MACRO_CORNERS.items():
        libs[corner] += [sram_dir / "lib" / f"{macro}_{suffix}.lib" for macro in MACROS]
    macro_lefs = [sram_dir / "lef" / f"{macro}.lef" for macro in MACROS]
    needed = [tech_lef, cell_lef, librelane] + macro_lefs + [path for paths in libs.values() for path in paths]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        sys.exit("tech.py: missing kit files: " + " ".join(missing))

    # DON'T-USE LISTS
    cells = liberty_cells(libs["slow"][0])
    drives = {}
    for name, cell in cells.items():
        match = DRIVE.match(name)
        if match and not cell["sequential"] and not DELAY.match(name):
            drives.setdefault(match.group(1), []).append((int(match.group(2)), name))
    weakest = sorted(min(found)[1] for found in drives.values() if len(found) > 1)
    kit_dont_use = sorted(name for name, cell in cells.items() if cell["dont_use"])
    always_off = sorted(name for name in cells if ALWAYS_OFF.match(name))
    delay_cells = sorted(name for name in cells if DELAY.match(name))
    dont_use = sorted(set(kit_dont_use) | set(always_off) | set(weakest) | set(delay_cells))

    # CLOCK CELLS
    clock_buffers = sorted((name for name in cells if re.match(r"^sg13g2_buf_\d+$", name) and name not in dont_use),
                           key=lambda name: int(name.rsplit("_", 1)[1]))
    clock_inverters = sorted((name for name in cells if re.match(r"^sg13g2_inv_\d+$", name) and name not in dont_use),
                             key=lambda name: int(name.rsplit("_", 1)[1]))
    if "sg13g2_slgcp_1" not in cells or not clock_buffers:
        sys.exit("tech.py: clock gate or clock buffers missing from the kit's Liberty")

    # WIRE ESTIMATES
    lef = lef_layers(tech_lef)
    fitted, via_r = kit_rc(librelane)
    rc_lines = []
    for layer in ROUTING_LAYERS:
        if layer in fitted and {"res", "cap"} <= fitted[layer].keys() and fitted[layer]["cap"] > 1e-9:
            resistance, capacitance, origin = fitted[layer]["res"], fitted[layer]["cap"], "fit"
        else:
            data = lef.get(layer, {})
            if not {"width", "rpersq", "cpersq", "edge"} <= data.keys():
                sys.exit(f"tech.py: no resistance or capacitance for {layer} in the technology LEF")
            resistance = data["rpersq"] / data["width"] / 1000.0
            capacitance = data["cpersq"] * data["width"] + 2 * data["edge"]
            origin = "lef"
        rc_lines.append((layer, resistance, capacitance, origin))
    missing_vias = [via for via in VIAS if via not in via_r]
    if missing_vias:
        sys.exit("tech.py: no via resistance for " + " ".join(missing_vias))

    args.out.mkdir(parents=True, exist_ok=True)
    generated = "# Generated by flow/tech.py from the installed IHP SG13G2 kit. Do not edit.\n"

    tech = [generated,
            f"set tech_lef {tech_lef}",
            f"set cell_lef {cell_lef}",
            f"set macro_lefs {tcl_list(str(path) for path in macro_lefs)}"]
    for corner, paths in libs.items():
        tech.append(f"set {corner}_libs {tcl_list(str(path) for path in paths)}")
    tech += [f"set cell_lib_slow {libs['slow'][0]}",
             "set site CoreSite",
             "set site_width 0.48",
             "set row_height 3.78",
             "set manufacturing_grid 0.005",
             f"set dont_use {tcl_list(dont_use)}",
             f"set weakest_drives {tcl_list(weakest)}",
             f"set hold_cells {tcl_list(delay_cells)}",
             f"set clock_buffers {tcl_list(clock_buffers)}",
             f"set clock_inverters {tcl_list(clock_inverters)}",
             "set clock_gate sg13g2_slgcp_1",
             f"set clock_cells {tcl_list(clock_buffers + clock_inverters + ['sg13g2_slgcp_1'])}",
             "set tie_high {sg13g2_tiehi L_HI}",
             "set tie_low {sg13g2_tielo L_LO}",
             "set driver_cell sg13g2_buf_4",
             "set scan_flops {sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1}"]
    for level, setting in LEVELS.items():
        tech += [f"dict set levels {level} signal {{{setting['signal'][0]} {setting['signal'][1]}}}",
                 f"dict set levels {level} clock {{{setting['clock'][0]} {setting['clock'][1]}}}",
                 f"dict set levels {level} pins_vertical {tcl_list(setting['pins_vertical'])}",
                 f"dict set levels {level} pins_horizontal {tcl_list(setting['pins_horizontal'])}",
                 f"dict set levels {level} grid {tcl_list(setting['grid'])}",
                 f"dict set levels {level} supply_pins {tcl_list(setting['supply_pins'])}"]
    write_if_changed(args.out / "tech.tcl", "\n".join(tech) + "\n")

    rc = [generated,
          "# Metal1 to Metal5 take the kit's OpenROAD fit (LibreLane set-up, LAYERS_RC), whose Metal1 capacitance",
          "# is a placeholder. Metal1 and the top metals take sheet resistance over drawn width and area plus edge",
          "# capacitance from the technology LEF. Units are kohm/um and pF/um."]
    for layer, resistance, capacitance, origin in rc_lines:
        rc.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6E} -capacitance {capacitance:.6E} ;# {origin}")
    for via in VIAS:
        rc.append(f"set_layer_rc -via {via} -resistance {via_r[via]:.3E}")
    write_if_changed(args.out / "rc.tcl", "\n".join(rc) + "\n")

    tracks = [generated,
              "# The stock tracks miss the cells' 0.48 um grid, so every layer up to Metal5 gets 0.48 in x and 0.42 in y"]
    for layer in ROUTING_LAYERS[:5]:
        tracks.append(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
    tracks += ["make_tracks TopMetal1", "make_tracks TopMetal2"]
    write_if_changed(args.out / "tracks.tcl", "\n".join(tracks) + "\n")

    write_if_changed(args.out / "dont_use.txt", "\n".join(dont_use) + "\n")
    print(f"tech.py: {len(dont_use)} cells kept off data nets, {len(weakest)} weakest drives, "
          f"{len(delay_cells)} hold cells, {len(clock_buffers) + len(clock_inverters) + 1} clock cells")


if __name__ == "__main__":
    main()
