# scan chains and clock domains traced through a flat connectivity
import re

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ASYNC)")


class TraceError(Exception):
    pass


class Connectivity:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.nets = {}
        self.port_nets = {}
        self.port_directions = {}
        self.net_ports = {}
        self.directions = {}
        self.clock_memo = {}

    def add_instance(self, instance, master, directions):
        self.masters[instance] = master
        self.directions.setdefault(master, directions)

    def connect(self, instance, pin, net):
        self.pins[(instance, pin)] = net
        self.nets.setdefault(net, []).append((instance, pin))

    def add_port(self, port, direction, net):
        self.port_nets[port] = net
        self.port_directions[port] = direction
        self.net_ports.setdefault(net, []).append(port)
        self.nets.setdefault(net, [])

    def direction(self, instance, pin):
        return self.directions[self.masters[instance]].get(pin, "")

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if self.direction(instance, pin) == "INPUT"]

    def drivers(self, net):
        found = [(instance, pin) for instance, pin in self.nets.get(net, [])
                 if self.direction(instance, pin) == "OUTPUT"]
        found += [("PIN", port) for port in self.net_ports.get(net, []) if self.port_directions[port] == "INPUT"]
        return found

    def output_ports(self, net):
        return [port for port in self.net_ports.get(net, []) if self.port_directions[port] == "OUTPUT"]

    def net_of(self, instance, pin):
        return self.pins.get((instance, pin))

    def is_scan_flop(self, instance):
        directions = self.directions[self.masters[instance]]
        return "SI" in directions and "SE" in directions and ("QN" in directions or "Q" in directions)

    def scan_output(self, instance):
        directions = self.directions[self.masters[instance]]
        return ("QN", 1) if "QN" in directions else ("Q", 0)


def from_design(design):
    connectivity = Connectivity()
    for component in design.components.values():
        master = design.library.masters[component.master]
        directions = {name: pin.direction for name, pin in master.pins.items()}
        connectivity.add_instance(component.name, component.master, directions)
    for net in design.nets.values():
        for instance, pin in net.connections:
            if instance not in connectivity.masters:
                raise TraceError(f"net {net.name} names {instance}, which is not a component")
            connectivity.connect(instance, pin, net.name)
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND"):
            continue
        connectivity.add_port(port.name, port.direction, port.net)
    return connectivity


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.inversions = 0
        self.passes = []
        self.fault = None


# Follow a net through buffers and inverters to what a scan path can end on: a scan input, a scan
# output port or a block's scan input. Functional sinks of the same nets are passed over.
def endpoints(connectivity, net, parity=0, seen=None):
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = [("port", port, None, parity) for port in connectivity.output_ports(net)
             if re.fullmatch(r"scan_out\[\d+\]", port)]
    for instance, pin in connectivity.sinks(net):
        master = connectivity.masters[instance]
        if connectivity.is_scan_flop(instance):
            if pin == "SI":
                found.append(("flop", instance, None, parity))
        elif BUFFER.match(master) or INVERTER.match(master):
            output = connectivity.net_of(instance, "Y")
            if output is not None:
                found += endpoints(connectivity, output, parity ^ (1 if INVERTER.match(master) else 0), seen)
        elif re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(("block", instance, pin, parity))
    return found


def trace(connectivity, scan_in, limit=100000):
    chain = Chain(scan_in)
    net = connectivity.port_nets.get(scan_in)
    if net is None:
        chain.fault = f"{scan_in} is not a port"
        return chain
    visited = set()
    while len(chain.flops) < limit:
        found = endpoints(connectivity, net)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}{'/' + pin if pin else ''}" for kind, name, pin, _ in found[:4])
            where = chain.flops[-1] if chain.flops else scan_in
            chain.fault = (f"after {where}: the path reaches {len(found)} scan endpoints"
                           + (f" ({names})" if names else ""))
            return chain
        kind, name, pin, parity = found[0]
        chain.inversions += parity
        if kind == "port":
            chain.end = name
            return chain
        if kind == "block":
            index = re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1)
            chain.passes.append((name, int(index), len(chain.flops)))
            net = connectivity.net_of(name, f"scan_out[{index}]")
            if net is None:
                chain.fault = f"{name}/scan_out[{index}] is not connected"
                return chain
            continue
        if name in visited:
            chain.fault = f"the chain loops at {name}"
            return chain
        visited.add(name)
        chain.flops.append(name)
        output, inverting = connectivity.scan_output(name)
        chain.inversions += inverting
        net = connectivity.net_of(name, output)
        if net is None:
            chain.fault = f"{name}/{output} is not connected"
            return chain
    chain.fault = f"more than {limit} flip-flops"
    return chain


# the clock port behind a clock pin, through buffers, inverters and clock gates
def clock_source(connectivity, instance, pin="CLK", depth=64):
    start = connectivity.net_of(instance, pin)
    if start in connectivity.clock_memo:
        return connectivity.clock_memo[start]
    result = clock_driver(connectivity, start, depth)
    connectivity.clock_memo[start] = result
    return result


def clock_driver(connectivity, net, depth):
    for _ in range(depth):
        if net is None:
            return None, "a clock pin is not connected"
        drivers = connectivity.drivers(net)
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        driver, driver_pin = drivers[0]
        if driver == "PIN":
            return driver_pin, None
        master = connectivity.masters[driver]
        if BUFFER.match(master) or INVERTER.match(master):
            net = connectivity.net_of(driver, "A")
        elif CLOCK_GATE.match(master):
            net = connectivity.net_of(driver, "CLK")
        else:
            return None, f"net {net} is driven by {driver} ({master})"
    return None, f"no clock port within {depth} cells"
