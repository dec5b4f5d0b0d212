import re
import sys

NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)(.*)$")

# OpenSTA's SAIF reader takes no "/" inside a name, escaped or not, and the placed netlists are
# flat with "/" in their names. The separator is written as "$" here, and the power session
# renames its instances the same way.
SEPARATOR = "$"


def flat_name(name):
    return name.replace("\\/", "/").replace("/", SEPARATOR)


class SaifError(Exception):
    pass


def cut(source, target, path, from_time, to_time):
    """Copy one instance's subtree of a Verilator SAIF, with durations counted over the window.

    Verilator starts T0 and DURATION at time zero however late the dump begins, while T1, TZ, TX
    and TC count from the dump on, so T0 is rebuilt from the window's length.
    """
    names = path.split("/")
    stack = []
    depth_inside = None
    duration = None
    timescale = None
    nets = 0
    with open(source) as lines, open(target, "w") as output:
        for line in lines:
            stripped = line.strip()
            if duration is None:
                match = re.match(r"\(TIMESCALE (\d+)(\w+)\)", stripped)
                if match:
                    timescale = (int(match.group(1)), match.group(2))
                match = re.match(r"\(DURATION (\d+)\)", stripped)
                if match:
                    if timescale is None:
                        raise SaifError("no TIMESCALE before DURATION")
                    unit = {"ps": 1e-3, "ns": 1.0, "fs": 1e-6}[timescale[1]] * timescale[0]
                    end = int(match.group(1)) * unit
                    if abs(end - to_time) > 20.0:
                        raise SaifError(f"the dump ends at {end:.3f} ns, not at {to_time:.3f} ns")
                    duration = round((to_time - from_time) / unit)
                    output.write(f"(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n"
                                 f"(TIMESCALE {timescale[0]}{timescale[1]})\n(DURATION {duration})\n")
                continue
            if stripped.startswith("(INSTANCE "):
                instance = stripped.split()[1]
                stack.append(instance)
                if depth_inside is None and stack == names:
                    depth_inside = len(stack)
                    output.write(f" (INSTANCE {names[-1]}\n")
                elif depth_inside is not None:
                    output.write(line.replace(instance, flat_name(instance), 1))
                continue
            if stripped == "(NET":
                stack.append("(NET")
                if depth_inside is not None:
                    output.write(line)
                continue
            if stripped == ")":
                if not stack:
                    continue
                closing = stack.pop()
                if depth_inside is not None:
                    output.write(line)
                    if closing != "(NET" and len(stack) < depth_inside:
                        depth_inside = None
                        break
                continue
            if depth_inside is not None:
                match = NET.match(line)
                if not match:
                    raise SaifError(f"unparsed line: {stripped[:80]}")
                prefix, name, _, high, floating, unknown, rest = match.groups()
                name = flat_name(name)
                low = duration - int(high) - int(floating) - int(unknown)
                if low < 0:
                    raise SaifError(f"net {name} is high longer than the window")
                output.write(f"{prefix}{name} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}){rest}\n")
                nets += 1
        output.write(")\n")
    if nets == 0:
        raise SaifError(f"no nets under {path}")
    return nets


if __name__ == "__main__":
    try:
        count = cut(sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5]))
    except SaifError as error:
        print(f"SAIF FAIL {error}")
        sys.exit(1)
    print(f"{count} nets")
