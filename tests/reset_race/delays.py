import re
import sys


def fail(text):
    print(f"DELAYS FAIL {text}")
    sys.exit(1)


def main():
    source, arcs_file, target = sys.argv[1:4]
    arcs = {}
    for line in open(arcs_file):
        instance, delay = line.split()
        arcs[instance] = float(delay)
    if not arcs:
        fail(f"no reset arcs in {arcs_file}")

    # Icarus applies neither timing checks nor operating conditions, and each triple is read at its
    # late value, since the SDF holds the slow corner only.
    text = open(source).read()
    text = re.sub(r"\n\s*\((VOLTAGE|PROCESS|TEMPERATURE) [^\n]*", "", text)
    text = re.sub(r"\n\s*\(TIMINGCHECK\n(\s*\([^\n]*\)\n)*?\s*\)", "", text)
    if "TIMINGCHECK" in text:
        fail("a timing check block was not removed")
    text = re.sub(r"\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)", r"(\3:\3:\3)", text)

    # RESET ARCS
    cells = text.split("\n (CELL")
    patched = 0
    for index, cell in enumerate(cells):
        if "IOPATH RESET_B Q" not in cell:
            continue
        instance = re.search(r"\(INSTANCE ([^)]*)\)", cell).group(1)
        if instance not in arcs:
            fail(f"no reset arc for {instance}")
        value = f"{arcs.pop(instance):.4f}"
        cell, count = re.subn(r"\(IOPATH RESET_B Q \(\) \([0-9.:]+\)\)",
                              f"(IOPATH RESET_B Q () ({value}:{value}:{value}))", cell)
        if count != 1:
            fail(f"reset arc of {instance} not in the expected form")
        cells[index] = cell
        patched += 1
    if arcs:
        fail(f"{len(arcs)} reset arcs have no cell in the SDF, among them {next(iter(arcs))}")

    open(target, "w").write("\n (CELL".join(cells))
    print(f"delays: {patched} reset arcs put in, triples taken at their late value")


main()
