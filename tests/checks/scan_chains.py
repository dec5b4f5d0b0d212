import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")
STORAGE = re.compile(r"sg13g2_(s?df|dl[hl]|dllr)\w*")
PASSING = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*")
INVERTING = re.compile(r"sg13g2_inv\w*")
CLOCK_PASSING = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)\w*")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq\w*")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[{},]")


class NetlistError(Exception):
    pass


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def connection_bits(text):
    tokens = TOKEN.findall(text)
    if tokens and tokens[0] == "{":
        return [net_name(t) for t in tokens if t not in "{},"]
    if len(tokens) != 1:
        raise NetlistError(f"unparsed connection '{text.strip()}'")
    return [net_name(tokens[0])]


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    escaped = False
    for character in text:
        if escaped and character.isspace():
            escaped = False
        elif character == "\\":
            escaped = True
        if character == ";" and not escaped:
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(character)


def parse(path):
    modules = {}
    module = None
    for statement in split_statements(open(path).read()):
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            name = re.match(r"module\s+(\S+?)\s*\(", statement)
            if not name:
                raise NetlistError(f"unparsed module header '{statement[:60]}'")
            module = {"name": name.group(1), "ports": {}, "instances": [], "assigns": []}
            modules[module["name"]] = module
            continue
        keyword = statement.split(None, 1)[0]
        if module is None:
            raise NetlistError(f"statement outside a module '{statement[:60]}'")
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise NetlistError(f"unparsed port '{statement[:60]}'")
            direction, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 0
            module["ports"][net_name(name)] = (direction, width)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise NetlistError(f"unparsed assign '{statement[:60]}'")
            module["assigns"].append((connection_bits(match.group(1))[0], connection_bits(match.group(2))[0]))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed statement '{statement[:60]}'")
        cell, name, body = match.groups()
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            if connection.strip():
                pins[pin] = connection_bits(connection)
        module["instances"].append({"cell": cell, "name": net_name(name), "pins": pins})
    return modules


def pin_bits(pins, pin, width):
    bits = pins.get(pin, [])
    if width and len(bits) != width:
        raise NetlistError(f"pin {pin} has {len(bits)} bits, expected {width}")
    return {f"{pin}[{width - 1 - i}]" if width else pin: bit for i, bit in enumerate(bits)}


class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.driver = {}
        for target, source in module["assigns"]:
            self.set_driver(target, ("assign", source))
        for instance in module["instances"]:
            block = blocks.get(instance["cell"])
            if block:
                for pin, (direction, width) in block["ports"].items():
                    if direction == "output":
                        for bit_pin, net in pin_bits(instance["pins"], pin, width).items():
                            self.set_driver(net, ("block", instance, bit_pin))
                continue
            for pin, bits in instance["pins"].items():
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                    for net in bits:
                        self.set_driver(net, ("cell", instance, pin))

    def set_driver(self, net, driver):
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers")
        self.driver[net] = driver

    def is_input(self, net):
        base = re.sub(r"\[\d+\]$", "", net)
        port = self.module["ports"].get(base)
        return port is not None and port[0] == "input"

    def trace_back(self, net, stop_at_ports=True):
        inverted = False
        path = []
        while True:
            if self.is_input(net):
                return ("port", net), inverted, path
            driver = self.driver.get(net)
            if driver is None:
                raise NetlistError(f"net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "block":
                return ("block", driver[1], driver[2]), inverted, path
            instance = driver[1]
            cell = instance["cell"]
            if SCAN_FLOP.fullmatch(cell) and driver[2] == "Q":
                return ("flop", instance), inverted, path
            if LOCKUP_LATCH.fullmatch(cell) and driver[2] == "Q":
                return ("latch", instance), inverted, path
            if PASSING.fullmatch(cell) or INVERTING.fullmatch(cell):
                if INVERTING.fullmatch(cell):
                    inverted = not inverted
                path.append(instance["name"])
                net = instance["pins"]["A"][0]
                continue
            raise NetlistError(f"scan path reaches {cell} {instance['name']} pin {driver[2]}")

    def clock_branch(self, net):
        """The net that a clock gate or a port drives, through buffers, and whether inverters lie between."""
        inverted = False
        while not self.is_input(net):
            driver = self.driver.get(net)
            if driver is None:
                raise NetlistError(f"clock net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "cell" or not (PASSING.fullmatch(driver[1]["cell"]) or INVERTING.fullmatch(driver[1]["cell"])):
                break
            inverted ^= bool(INVERTING.fullmatch(driver[1]["cell"]))
            net = driver[1]["pins"]["A"][0]
        return net, inverted

    def tied_high(self, net):
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "block":
                return False
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            if instance["cell"].startswith("sg13g2_tiehi") and driver[2] == "L_HI":
                return True
            if not PASSING.fullmatch(instance["cell"]):
                return False
            net = instance["pins"]["A"][0]

    def clock_root(self, net):
        while True:
            if self.is_input(net):
                return net
            driver = self.driver.get(net)
            if driver is None:
                raise NetlistError(f"clock net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "cell" or not CLOCK_PASSING.fullmatch(driver[1]["cell"]):
                raise NetlistError(f"clock net {net} is driven by {driver[1]['name']}, not a buffer or clock gate")
            pins = driver[1]["pins"]
            net = pins["CLK"][0] if "CLK" in pins else pins["A"][0]


def trace_chains(level, block_chains):
    scan_out_width = level.module["ports"]["scan_out"][1]
    chains = []
    for index in range(scan_out_width):
        net = f"scan_out[{index}]"
        flops = 0
        inverted = False
        clocks = set()
        blocks = []
        seen = set()
        latches = []
        latch = None
        while True:
            source, inversion, _ = level.trace_back(net)
            inverted ^= inversion
            # A lockup latch must open on the low phase of the flop that feeds it, and never reset.
            if latch is not None:
                if source[0] != "flop":
                    raise NetlistError(f"lockup latch {latch['name']} is not fed by a register")
                if level.clock_branch(latch["pins"]["GATE_N"][0]) != level.clock_branch(source[1]["pins"]["CLK"][0]):
                    raise NetlistError(f"lockup latch {latch['name']} is not clocked by the branch of "
                                       f"{source[1]['name']}, which feeds it")
                latch = None
            if source[0] == "latch":
                latch = source[1]
                if latch["name"] in seen:
                    raise NetlistError(f"chain of scan_out[{index}] loops at {latch['name']}")
                seen.add(latch["name"])
                latches.append(latch["name"])
                if not level.tied_high(latch["pins"]["RESET_B"][0]):
                    raise NetlistError(f"lockup latch {latch['name']} has RESET_B not tied high")
                net = latch["pins"]["D"][0]
                continue
            if source[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", source[1])
                if not match:
                    raise NetlistError(f"chain of scan_out[{index}] starts at port {source[1]}")
                break
            if source[0] == "block":
                instance, bit_pin = source[1], source[2]
                out_index = int(re.fullmatch(r"scan_out\[(\d+)\]", bit_pin).group(1))
                inner = block_chains[instance["cell"]][out_index]
                flops += inner["length"]
                inverted ^= inner["inverted"]
                clocks.update(f"{instance['name']}/{clock}" for clock in inner["clocks"])
                blocks.append(f"{instance['name']}/scan_out[{out_index}]")
                width = level.blocks[instance["cell"]]["ports"]["scan_in"][1]
                net = pin_bits(instance["pins"], "scan_in", width)[f"scan_in[{inner['scan_in']}]"]
                continue
            instance = source[1]
            if instance["name"] in seen:
                raise NetlistError(f"chain of scan_out[{index}] loops at {instance['name']}")
            seen.add(instance["name"])
            flops += 1
            if "SCE" not in instance["pins"]:
                raise NetlistError(f"register {instance['name']} has no scan enable")
            clocks.add(level.clock_root(instance["pins"]["CLK"][0]))
            net = instance["pins"]["SCD"][0]
        chains.append({"scan_out": index, "scan_in": int(match.group(1)), "length": flops,
                       "own": sorted(seen - set(latches)), "latches": latches, "inverted": inverted,
                       "clocks": sorted(clocks), "blocks": blocks})
    return chains


def unchained(module, chains):
    chained = set()
    for chain in chains:
        chained.update(chain["own"])
        chained.update(chain["latches"])
    return sorted(i["name"] for i in module["instances"] if STORAGE.fullmatch(i["cell"]) and i["name"] not in chained)


def trace(paths, top):
    modules = {}
    for path in paths:
        modules.update(parse(path))
    if top not in modules:
        raise NetlistError(f"module {top} not in the netlists")
    order = [name for name in modules if name != top] + [top]
    chains = {}
    for name in order:
        module = modules[name]
        if "scan_out" not in module["ports"]:
            continue
        blocks = {other: modules[other] for other in chains}
        chains[name] = trace_chains(Level(module, blocks), chains)
        left = unchained(module, chains[name])
        if left:
            raise NetlistError(f"{len(left)} registers of {name} are on no chain, the first {left[0]}")
    return chains
