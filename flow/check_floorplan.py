#!/usr/bin/env python3
"""Hold a level's placed database to its floorplan, pin, scan and layer targets."""

import argparse
import fnmatch
import json
import math
import sys

TRACK = 0.48
ROW = 3.78
CENTRE = 800.0


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def union_area(boxes, clip):
    """Area of the union of boxes within clip, on a grid of their edges."""
    boxes = [[max(box[0], clip[0]), max(box[1], clip[1]), min(box[2], clip[2]), min(box[3], clip[3])] for box in boxes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = [(box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right]
        covered = [False] * (len(ys) - 1)
        for bottom, top in spans:
            for index in range(ys.index(bottom), ys.index(top)):
                covered[index] = True
        total += (right - left) * sum(ys[index + 1] - ys[index] for index, inside in enumerate(covered) if inside)
    return total


def side(box, die):
    left, bottom, right, top = die
    if math.isclose(box[0], left, abs_tol=0.01):
        return "left"
    if math.isclose(box[2], right, abs_tol=0.01):
        return "right"
    if math.isclose(box[1], bottom, abs_tol=0.01):
        return "bottom"
    if math.isclose(box[3], top, abs_tol=0.01):
        return "top"
    return "inside"


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def track_of(facts, layer):
    found = [track for track in facts["tracks"] if track["layer"] == layer]
    return found[0] if found else None


def on_track(facts, layer, box):
    """Whether a pin's centre lies on a routing track of its layer, and where it lies."""
    track = track_of(facts, layer)
    if track is None or track["step"] <= 0:
        return False, None
    centre = (box[0] + box[2]) / 2 if track["axis"] == "x" else (box[1] + box[3]) / 2
    index = (centre - track["origin"]) / track["step"]
    return abs(index - round(index)) < 1e-3 and 0 <= round(index) < track["count"], centre


class Check:
    def __init__(self):
        self.faults = []
        self.notes = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.faults.append(message)


def common(check, facts, keep_outs, macros_expected):
    die = facts["die"]
    for name, count in macros_expected.items():
        found = [macro for macro in facts["macros"] if macro["master"] == name]
        check.expect(len(found) == count, f"{len(found)} {name} placed, {count} expected")
    grid = facts["manufacturing_grid"]
    for macro in facts["macros"]:
        box = macro["box"]
        check.expect(on_grid(box[0], grid) and on_grid(box[1], grid), f"{macro['name']} off the manufacturing grid")
        check.expect(macro["status"] in ("FIRM", "LOCKED"), f"{macro['name']} is {macro['status']}, not fixed")
        halo = keep_outs[macro["master"]]
        keep_out = grow(box, halo - 0.001) if halo > 0 else box
        intruders = [cell for cell in facts["cells"] if overlap(cell[:4], keep_out)]
        where = f"within {halo} um of" if halo > 0 else "over"
        check.expect(not intruders, f"{len(intruders)} cells {where} {macro['name']}")

    # Signal pins
    check.expect(bool(facts["tracks"]), "no routing tracks")
    signal_pins = [pin for pin in facts["pins"] if pin["use"] == "SIGNAL"]
    check.expect(bool(signal_pins), "no signal pins")
    for pin in signal_pins:
        good, centre = on_track(facts, pin["layer"], pin["box"])
        check.expect(good, f"pin {pin['name']} off the {pin['layer']} tracks at {centre}")

    # Scan chains
    check.expect(facts["plain_flops"] == 0, f"{facts['plain_flops']} flops without scan")
    return signal_pins


def pins_on(check, pins, die, patterns, wanted, low=None, high=None):
    for pin in pins:
        if not any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns):
            continue
        where = side(pin["box"], die)
        check.expect(where == wanted, f"pin {pin['name']} on the {where} edge, {wanted} expected")
        if low is not None:
            along = (pin["box"][0] + pin["box"][2]) / 2 if wanted in ("top", "bottom") else (pin["box"][1] + pin["box"][3]) / 2
            check.expect(low <= along <= high, f"pin {pin['name']} at {along:.2f}, outside {low:.2f} to {high:.2f}")


def chains(check, facts, count, through_partitions, synchronizers):
    found = facts["chains"]
    complete = [chain for chain in found if chain["to"] and chain["length"] > 0]
    check.expect(len(complete) == count, f"{len(complete)} complete scan chains, {count} expected: {found}")
    passing = [chain for chain in found if chain["to"] and chain["length"] == 0 and len(chain["through"]) == 1]
    check.expect(len(passing) == through_partitions,
                 f"{len(passing)} chains through a partition, {through_partitions} expected")
    total = sum(chain["length"] for chain in complete)
    check.expect(total == facts["scan_flops"], f"chains hold {total} of {facts['scan_flops']} scan flops")
    first_stages = set(facts["first_stages"])
    for chain in complete:
        check.expect(chain["last"] not in first_stages,
                     f"chain {chain['from']} to {chain['to']} ends on the synchronizer first stage {chain['last']}")
    # The synchronizers must be seen where the RTL has them.
    if synchronizers:
        check.expect(bool(first_stages), "no synchronizer first stage found")


# A level's utilization on its final placement is held at or above its target and at most this many
# points above it: the outline is the smallest whole number of rows that keeps the target.
ABOVE = 2.0


def utilization(check, facts, taken, target, final, ceiling=None):
    """Cell area over the core less the union of macros, halos and plain channels in it.

    Held to its band only on the final placement (the placement stage's database, after repair and
    legalization): before repair the cell area is not yet the outline's."""
    free_area = area(facts["core"]) - union_area(taken, facts["core"])
    value = 100.0 * facts["cell_area"] / free_area
    top = target + ABOVE
    if not final:
        check.notes.append(f"utilization {value:.2f}% not held to {target}% to {top}% before the final placement")
        return value
    check.expect(value >= target, f"utilization {value:.2f}% below its target of {target}%")
    if ceiling is None:
        check.notes.append(f"utilization {value:.3f}% held to its band of {target}% to {top}%")
        check.expect(value <= top, f"utilization {value:.2f}% over {top}%, more than {ABOVE} points above its target")
        return value

    # A listed miss is held no worse than its figure, which the list gives to three decimals.
    check.notes.append(f"utilization {value:.3f}% held to {target}% and the ceiling of {ceiling}%, "
                       f"in place of its band's top of {top}%")
    check.expect(ceiling > top, f"ceiling {ceiling}% is not above the band's top of {top}%")
    check.expect(round(value, 3) <= ceiling, f"utilization {value:.3f}% over the ceiling of {ceiling}%")
    return value


def macro_free_centre(buffers):
    """Widest gap between line buffers that neither row reaches into."""
    spans = sorted([b["box"][0], b["box"][2]] for b in buffers)
    widest = 0.0
    reach = spans[0][1] if spans else 0.0
    for left, right in spans[1:]:
        widest = max(widest, left - reach)
        reach = max(reach, right)
    return widest


def logic_channels(check, facts, halo):
    """Horizontal tracks through each logic channel against the nets across its busiest cut."""
    # A channel's cross-section is its placeable rows and the buffers' halo, on the horizontal signal
    # layers. No tracks are held back, since the count already takes in every net whose pins' box
    # reaches the channel, even where its route may cross the band elsewhere.
    names = [track["layer"] for track in facts["tracks"]]
    lowest, highest = (names.index(layer) for layer in (facts["signal_layers"][0], facts["signal_layers"][-1]))
    layers = [track for track in facts["tracks"][lowest:highest + 1] if track["axis"] == "y" and track["layer"] != "Metal1"]
    if not layers:
        check.expect(False, "no horizontal signal layer")
        return {}
    channels = facts["channels"]
    check.expect({channel["side"] for channel in channels} == {"south", "north"},
                 f"logic channels on sides {sorted(channel['side'] for channel in channels)}, south and north expected")

    def tracks(depth):
        return sum(int((depth + halo) / track["step"] + 1e-6) for track in layers)

    figures = {}
    middle = (facts["die"][0] + facts["die"][2]) / 2
    for channel in channels:
        box, side = channel["box"], channel["side"]
        low, high = (box[1], box[3] - halo) if side == "south" else (box[1] + halo, box[3])
        ys = {row[1] for row in facts["rows"] if row[1] >= low - 1e-6 and row[3] <= high + 1e-6
              and row[0] < box[2] and row[2] > box[0]}
        depth = len(ys) * ROW
        check.expect(bool(channel["cuts"]), f"{side} logic channel has no cuts")
        if not channel["cuts"]:
            continue
        start, end, nets = max(channel["cuts"], key=lambda cut: (cut[2], -abs((cut[0] + cut[1]) / 2 - middle)))
        rows = 0
        while tracks(rows * ROW) < nets:
            rows += 1
        check.expect(tracks(depth) >= nets,
                     f"{side} logic channel {depth:.2f} um deep gives {tracks(depth)} tracks to {nets} nets across "
                     f"x {start:.2f} to {end:.2f}, at least {rows * ROW:.2f} um expected")
        if nets / tracks(depth) >= figures.get(f"{side}_channel_nets", 0) / figures.get(f"{side}_channel_tracks", 1):
            figures[f"{side}_channel_nets"] = nets
            figures[f"{side}_channel_tracks"] = tracks(depth)
            figures[f"{side}_channel_cut_um"] = (start + end) / 2
    return figures


def partition(check, facts, final, ceiling):
    die = facts["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(on_grid(width, TRACK), f"partition width {width} not a multiple of {TRACK} um")
    check.expect(on_grid(height, ROW), f"partition {height:.2f} um high, not a whole number of {ROW} um rows")
    check.expect(facts["signal_layers"][-1] == "Metal5", f"partition signals up to {facts['signal_layers'][-1]}")
    pins = common(check, facts, {"RM_IHPSG13_1P_2048x64_c2_bm_bist": 10.0}, {"RM_IHPSG13_1P_2048x64_c2_bm_bist": 2})
    banks = sorted((m for m in facts["macros"] if m["master"].startswith("RM_IHPSG13")), key=lambda m: m["box"][0])
    core = facts["core"]
    for bank in banks:
        check.expect(bank["orient"] == "R0", f"{bank['name']} is {bank['orient']}: its pins must face the pin edge")
        check.expect(core[3] - bank["box"][3] < ROW, f"{bank['name']} is not along the outer (north) edge")
    if len(banks) == 2:
        strip = banks[0]["box"][1] - core[1] - 10.0
        column = core[2] - banks[1]["box"][2] - 10.0
        check.expect(strip >= 250.0, f"logic strip {strip:.1f} um deep, at least 250 expected")
        check.expect(column >= 300.0, f"logic column {column:.1f} um wide, at least 300 expected")
    pins_on(check, pins, die, ["*"], "bottom", die[0] + 0.75 * width, die[2])
    supply = [pin for pin in facts["pins"] if pin["use"] in ("POWER", "GROUND")]
    check.expect(bool(supply), "no supply pins")
    check.expect(all(pin["layer"] == "TopMetal1" for pin in supply), "supply pins off TopMetal1")
    chains(check, facts, 4, 0, synchronizers=False)
    halos = [grow(bank["box"], 10.0) for bank in banks]
    return {"utilization_pct": utilization(check, facts, halos, 52.0, final, ceiling)}


def top(check, facts, final, ceiling):
    die = facts["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(1.4 <= width / height <= 1.6, f"aspect {width / height:.2f}, near 1.5 expected")
    check.expect(on_grid(height, ROW), f"die {height:.2f} um high, not a whole number of {ROW} um rows")
    check.expect(facts["signal_layers"][-1] == "TopMetal1", f"top signals up to {facts['signal_layers'][-1]}")
    # The band's logic channels reach right up to the partitions, which need no halo.
    pins = common(check, facts, {"RM_IHPSG13_1P_1024x64_c2_bm_bist": 10.0, "dmsc_part": 0.0},
                  {"RM_IHPSG13_1P_1024x64_c2_bm_bist": 8, "dmsc_part": 4})
    parts = sorted((m for m in facts["macros"] if m["master"] == "dmsc_part"), key=lambda m: m["name"])
    wanted = [("R0", "north-west"), ("MY", "north-east"), ("MX", "south-west"), ("R180", "south-east")]
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    for part, (orient, place) in zip(parts, wanted):
        box = part["box"]
        where = ("north" if box[1] > centre_y else "south") + "-" + ("west" if box[2] < centre_x else "east")
        check.expect(part["orient"] == orient and where == place,
                     f"{part['name']} is {part['orient']} in the {where}, {orient} in the {place} expected")
    buffers = [m for m in facts["macros"] if m["master"] == "RM_IHPSG13_1P_1024x64_c2_bm_bist"]
    band_low = max((p["box"][3] for p in parts if p["box"][3] < centre_y), default=die[1])
    band_high = min((p["box"][1] for p in parts if p["box"][1] > centre_y), default=die[3])
    south = sorted((b for b in buffers if b["box"][1] < centre_y), key=lambda b: b["box"][0])
    north = sorted((b for b in buffers if b["box"][1] >= centre_y), key=lambda b: b["box"][0])
    check.expect(all(b["orient"] == "R0" for b in south) and all(b["orient"] == "MX" for b in north),
                 "line buffer rows must be back to back, the north row flipped")
    figures = {}

    # Spine, unless the line buffers stand in pairs round a macro-free centre
    centre_width = macro_free_centre(buffers)
    if centre_width >= CENTRE:
        figures["centre_um"] = centre_width
    else:
        for row in (south, north):
            if len(row) == 4:
                spine = row[2]["box"][0] - row[1]["box"][2] - 20.0
                check.expect(spine >= 60.0 - 1e-6, f"spine {spine:.1f} um of placeable width, at least 60 expected")
    if south and north:
        seam = min(b["box"][1] for b in north) - max(b["box"][3] for b in south)
        check.expect(seam >= 10.0 - 1e-6, f"seam {seam:.2f} um, at least 10 expected")
    if buffers:
        figures.update(logic_channels(check, facts, 10.0))
    north_parts = sorted((p for p in parts if p["box"][1] > centre_y), key=lambda p: p["box"][0])
    south_parts = sorted((p for p in parts if p["box"][1] <= centre_y), key=lambda p: p["box"][0])
    channels = []
    for row in (north_parts, south_parts):
        if len(row) == 2:
            gap = row[1]["box"][0] - row[0]["box"][2]
            check.expect(gap <= 40.0, f"plain channel {gap:.2f} um wide, at most 40 expected")
            channels.append([row[0]["box"][2], row[0]["box"][1], row[1]["box"][0], row[0]["box"][3]])
    for channel in channels:
        inside = [cell for cell in facts["cells"] if overlap(cell[:4], channel) and not cell[4].startswith("sg13g2_buf_")]
        check.expect(not inside, f"{len(inside)} cells other than repeaters in a plain channel")
        fenced = [region for region in facts["regions"] if region["type"] == "EXCLUSIVE"
                  and all(math.isclose(a, b, abs_tol=0.01) for a, b in zip(region["box"], channel))]
        check.expect(bool(fenced), f"plain channel {channel} is not an exclusive region")

    # Partition pins on the top's tracks
    block_pins = facts["block_pins"]
    check.expect(len({pin["instance"] for pin in block_pins}) == len(parts), "pins of some partitions missing")
    for pin in block_pins:
        good, centre = on_track(facts, pin["layer"], pin["box"])
        check.expect(good, f"pin {pin['instance']}/{pin['name']} off the top's {pin['layer']} tracks at {centre}")
    if channels:
        pins_on(check, pins, die, ["csr_*"], "top", channels[0][0], channels[0][2])
        pins_on(check, pins, die, ["test_mode", "scan_en", "scan_in*", "scan_out*"], "bottom", channels[-1][0], channels[-1][2])
    pins_on(check, pins, die, ["clk", "rst_n", "reg_clk", "reg_rst_n"], "top", centre_x - 20.0, centre_x + 20.0)
    pins_on(check, pins, die, ["s_axis_*"], "left", band_low, band_high)
    pins_on(check, pins, die, ["m_axis_*"], "right", band_low, band_high)
    chains(check, facts, 4, 16, synchronizers=True)

    # The row beside each partition's band edge stays empty, with no rail, as the partitions' halo.
    halo_rows = [[die[0], band_low, die[2], band_low + ROW], [die[0], band_high - ROW, die[2], band_high]]
    for halo_row in halo_rows:
        near = [row for row in facts["rows"] if overlap(row, halo_row)]
        check.expect(not near, f"{len(near)} rows in the halo row from y {halo_row[1]:.2f} to {halo_row[3]:.2f} um "
                     "beside the partitions")
    taken = [grow(b["box"], 10.0) for b in buffers] + [p["box"] for p in parts] + channels + halo_rows
    figures["utilization_pct"] = utilization(check, facts, taken, 50.0, final, ceiling)
    return figures


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("level", choices=["dmsc_part", "dmsc_top"])
    parser.add_argument("facts")
    parser.add_argument("--final", action="store_true", help="the placement stage's database: hold utilization to its band")
    parser.add_argument("--ceiling", type=float, help="upper bound in percent in place of the band's top, with --final")
    arguments = parser.parse_args()
    if arguments.ceiling is not None and not arguments.final:
        parser.error("--ceiling needs --final")
    level, final = arguments.level, arguments.final
    try:
        with open(arguments.facts) as handle:
            facts = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_floorplan.py: {error}")
    check = Check()
    judge = partition if level == "dmsc_part" else top
    try:
        figures = judge(check, facts, final, arguments.ceiling)
    except (KeyError, IndexError, TypeError, ValueError) as error:
        sys.exit(f"check_floorplan.py: facts incomplete ({error!r})")
    for fault in check.faults:
        print(f"FAIL {fault}")
    for note in check.notes:
        print(f"note: {note}")
    figures_text = ", ".join(f"{key} {value}" if isinstance(value, int) else f"{key} {value:.1f}"
                             for key, value in figures.items())
    print(f"check_floorplan {level}{' (final placement)' if final else ''}: {'FAIL' if check.faults else 'PASS'} "
          f"({check.passed} passed, {len(check.faults)} failed; {figures_text})")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
