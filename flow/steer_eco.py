#!/usr/bin/env python3
"""Metal-only patch of release 1.1's routed netlist for STEER_MASK, mapped onto the spare cells.

The patch is written at named nets of release 1.1's routed netlist, which the committed flow rebuilds byte for
byte from commit 4edad3b. Each logical cell gets a spare of its type, nearest first; the mask flops take one spare
flop a cluster. Outputs: the layout edit (Tcl), the patched netlist for equivalence, and the tables of the record.
"""

import argparse
import collections
import copy
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist  # noqa: E402

# Mask register
# Each bit is an AOI22 in front of a spare flop, D = ~next, so QN carries the mask bit itself:
# next = (write & wdata) | (keep & mask), with write = reset_n & enable and keep = reset_n & ~enable.
WDATA = ["net5425", "net5426", "net5427", "net5428", "net5429", "net5430", "net5431"] + \
        [f"axi_wdata[{bit}]" for bit in range(7, 16)]
AXI_RESET = "_012761_"          # QN of u_reset.axi_reset_n, high in reset
WRITE_FIRE = "_021085_"
AWADDR_HIGH = ["_021086_", "_021087_"]   # ORs of awaddr[11:4]
AWADDR_3 = "axi_awaddr[3]"      # the port itself: its buffer in release 1.1 is a weak delay cell
AWADDR_2 = "net5414"
AWADDR_2_N = "_021088_"
WSTRB = ["net5432", "axi_wstrb[1]"]
# Release 1.1's port buffer of write data 5 is a weak delay cell, now driving a wire across the die
WEAK_PORT_BUFFERS = {"net5430": "input5430"}
WRITE_ERROR = "_021089_"        # word above 1; its load in the response flag's logic takes the new error
WRITE_ERROR_INV = "_051588_"
AWADDR_3_BUFFERED = []
WRITE_DECODE_PLACE = "_051587_"   # the word decode of release 1.1, beside the AXI pins

# Read-back
READ_WORD_3 = "_019901_"        # araddr[3:2] == 3 with araddr[11:6] == 0, the mux's default arm
ARADDR_5_4 = ["net5405", "net5406"]
READ_MAPPED = "_042501_"        # no read error

# Allowance load: edge & (snapshot <= THRESHOLD) per unit, gated by ~mask
EDGE_N = "_023660_"
# Bit 6 of three units' allowance takes the edge through a gate of its own
ALLOWANCE_HIGH_BIT = {1: [("_055518_", "C", "and")], 8: [("_055311_", "B", "and")], 14: [("_054161_", "C", "or")]}
ALLOWANCE_GATES = {
    0: ("_055158_", "A", "and"), 1: ("_055470_", "A", "and"), 2: ("_055369_", "B", "or"),
    3: ("_055392_", "A", "and"), 4: ("_054320_", "B", "and"), 5: ("_054623_", "B", "or"),
    6: ("_054635_", "A", "and"), 7: ("_054570_", "C", "or"), 8: ("_055598_", "A", "and"),
    9: ("_055013_", "B", "and"), 10: ("_055278_", "A", "and"), 11: ("_055075_", "A", "and"),
    12: ("_054480_", "B", "and"), 13: ("_054227_", "A", "and"), 14: ("_054139_", "A", "and"),
    15: ("_054436_", "A", "and"),
}

# Bank fallback: the complement of each arc's usable flag, and the offer's allowance flag
BANK_UNUSABLE = {(0, 0): "_022043_", (0, 1): "_022040_", (1, 0): "_022084_", (1, 1): "_022080_"}
BANK_NOT_ALLOWED = {(0, 0): "_012865_", (0, 1): "_012866_", (1, 1): "_022078_"}   # QN of first_ok, ~(second_ok | shared)
SECOND_OK_N = {0: "_012875_"}       # QN of u_sampler.second_ok[0]
SECOND_SHARED_N = {0: "_012876_"}   # QN of u_sampler.second_shared[0]

# Injectors: retarget_now before its buffer (complement for injector 0, true for injector 1)
INJECTOR = {
    0: {"retarget_n": "_023459_", "retarget_buffer": "rebuffer3997"},
    1: {"retarget": "_015636_", "retarget_buffer": "rebuffer4269"},
}

# Scan: the mask flops close the aclk chain, after its last flop
CHAIN_LAST = "u_reset.axi_branch_n$_DFF_P_"
CHAIN_LAST_QN = "_013500_"
CHAIN_OUT_BUFFER = ("output6080", "A")

# Hold cell on THRESHOLD[0]: the sampler's loads take the register output, read-back keeps the delay cell
THRESHOLD0_QN = "_000401_"
THRESHOLD0_DELAYED = "net8254"
THRESHOLD0_SAMPLER = [("_050443_", "A"), ("rebuffer1013", "A")]
THRESHOLD0_READ = ("_050444_", "C2")


PINNED = {}     # cells placed by one instance alone
SAME_CLUSTER = ("mask_d_", "mask_buf_")   # in the cluster of the mask flop of the same bit
ARC_FLOP_CLUSTERS = {0: 6, 1: 7}    # beside the injectors' retarget logic
# Each flag register takes the nearest leaf of the register tree. Leaves 4 to 6, as near, arrive 40 ps earlier
# at FF and would move the block's minimum clk insertion in the hand-off Liberty.
ARC_FLOP_LEAVES = {0: "clknet_leaf_169_clk", 1: "clknet_leaf_168_clk"}
# Arc 0's chain link leaves from the buffer of its flag, to keep its register's output light
ARC_SCAN_SOURCE = {"arc_flop_0": "steer_arc0_masked_bank"}

# Hold: delay cells in front of an input, by the timing of the last ECO run
HOLD_STAGES = {"wdata0": 1, "wdata1": 1}
SCAN_LINK_STAGES = {"mask": 0, "arc": 0}


def flop_named(netlist, name):
    hits = [instance for instance in netlist.instances if instance.startswith(name + "$")]
    if len(hits) != 1:
        raise SystemExit(f"steer_eco: {len(hits)} registers named {name}")
    return hits[0]


def driver_of(netlist, net):
    for name, (master, pins) in netlist.instances.items():
        if pins.get("Y") == net:
            return name
    raise SystemExit(f"steer_eco: no driver of {net}")


class Patch:
    def __init__(self):
        self.cells = []          # [name, kind, {pin: net}]
        self.rewires = []        # (instance, pin, net)
        self.count = collections.Counter()

    def net(self, name):
        return f"steer_{name}"

    def cell(self, kind, name, pins):
        self.cells.append([name, kind, dict(pins)])
        return pins.get("Y") or pins.get("QN")

    def nand2(self, name, a, b):
        return self.cell("NAND2", name, {"A": a, "B": b, "Y": self.net(name)})

    def nor2(self, name, a, b):
        return self.cell("NOR2", name, {"A": a, "B": b, "Y": self.net(name)})

    def inv(self, name, a):
        return self.cell("INV", name, {"A": a, "Y": self.net(name)})

    def rewire(self, instance, pin, net):
        self.rewires.append((instance, pin, net))


def unit_at(arc, position):
    return ((position >> 2) & 1) * 8 + (4 if arc == 0 else 0) + (position & 3)


def port_buffer(patch, net, name):
    """A port that release 1.1 left unread gets a spare buffer beside its pin; a weak port buffer of release 1.1
    gets a stronger one after it, before the long wire to the mask flops."""
    if net.startswith("axi_"):
        output = patch.cell("PORTBUF", f"{name}_port", {"A": net, "Y": patch.net(f"{name}_port")})
        if not name.startswith("wdata"):
            PINNED[f"{name}_port"] = "port:" + net
        return output
    if net in WEAK_PORT_BUFFERS:
        output = patch.cell("BUF", f"{name}_drive", {"A": net, "Y": patch.net(f"{name}_drive")})
        PINNED[f"{name}_drive"] = WEAK_PORT_BUFFERS[net]
        return output
    return net


def build_patch(netlist):
    patch = Patch()
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "CON", "SN", "GCLK", "H", "L"):
                loads[net].append((name, pin))
    mask = {unit: patch.net(f"mask_{unit}") for unit in range(16)}

    # write decode
    low = patch.nor2("addr_low", *AWADDR_HIGH)
    AWADDR_3_BUFFERED[:] = [port_buffer(patch, AWADDR_3, "awaddr3")]
    word_pair = patch.nand2("addr_word3_n", AWADDR_3_BUFFERED[0], AWADDR_2)
    fire_low = patch.nand2("fire_low_n", WRITE_FIRE, low)
    fire_word3 = patch.nor2("fire_word3", word_pair, fire_low)
    for name in ("addr_low", "addr_word3_n", "fire_low_n", "fire_word3", "write_error_term", "write_error"):
        PINNED[name] = WRITE_DECODE_PLACE
    write, keep = {}, {}
    for byte in (0, 1):
        strobe = port_buffer(patch, WSTRB[byte], f"wstrb{byte}")
        enable_n = patch.nand2(f"enable{byte}_n", fire_word3, strobe)
        write_local = patch.nor2(f"write{byte}_local", AXI_RESET, enable_n)
        # keep = ~(reset | enable), one AOI21 from the decode
        keep_local = patch.cell("AOI21", f"keep{byte}_local", {"A1": fire_word3, "A2": strobe, "B": AXI_RESET,
                                                               "Y": patch.net(f"keep{byte}_local")})
        # each goes out through a buffer beside the decode and one buffer for each half of the byte's flops
        for kind, local, table in (("write", write_local, write), ("keep", keep_local, keep)):
            root = patch.cell("BUF", f"{kind}{byte}_root", {"A": local, "Y": patch.net(f"{kind}{byte}_root")})
            PINNED[f"{kind}{byte}_root"] = WRITE_DECODE_PLACE
            for half in (0, 1):
                table[2 * byte + half] = patch.cell("BUF", f"{kind}{byte}_{half}", {"A": root,
                                                    "Y": patch.net(f"{kind}{byte}_{half}")})
        for name in (f"enable{byte}_n", f"write{byte}_local", f"keep{byte}_local"):
            PINNED[name] = WRITE_DECODE_PLACE

    # write response: word 3 is no error
    error_term = patch.nand2("write_error_term", AWADDR_3_BUFFERED[0], AWADDR_2_N)
    error = patch.nand2("write_error", low, error_term)
    PINNED["write_error_term"] = WRITE_DECODE_PLACE
    PINNED["write_error"] = WRITE_DECODE_PLACE
    for instance, pin in loads[WRITE_ERROR]:
        if instance != WRITE_ERROR_INV:
            patch.rewire(instance, pin, error)

    # mask register
    # Write data from the ports that had no load in release 1.1 take delay cells for hold. Each bit's far
    # loads (allowance, arc flag and read-back) hang on a buffer in the flop's own cluster.
    for unit in range(16):
        byte = unit // 8
        data = port_buffer(patch, WDATA[unit], f"wdata{unit}")
        for stage in range(2 * HOLD_STAGES.get(f"wdata{unit}", 0)):
            data = patch.cell("HOLDINV", f"wdata{unit}_delay{stage}", {"A": data,
                                                                       "Y": patch.net(f"wdata{unit}_delay{stage}")})
        half = UNIT_HALF.get(unit, unit // 4)
        patch.cell("AOI22", f"mask_d_{unit}", {"A1": write[half], "A2": data, "B1": keep[half],
                                                "B2": mask[unit], "Y": patch.net(f"mask_d_{unit}")})
        patch.cell("SDFH", f"mask_flop_{unit}", {"D": patch.net(f"mask_d_{unit}"), "QN": mask[unit],
                                                  "CLK": None, "SE": None, "SI": None})
    mask_far = {unit: patch.cell("BUF", f"mask_buf_{unit}", {"A": mask[unit], "Y": patch.net(f"mask_far_{unit}")})
                for unit in range(16)}
    # A flop far from its unit's allowance gate drives its far loads through a second buffer on the way.
    for unit in sorted(FAR_UNITS):
        mask_far[unit] = patch.cell("BUF", f"mask_repeat_{unit}", {"A": mask_far[unit],
                                                                   "Y": patch.net(f"mask_repeat_{unit}")})

    # read-back and read response
    # READ_WORD_3 also takes words 7, 11 and 15, whose bits 5:4 pick among them in release 1.1's mux.
    low_pair = patch.nor2("read_word_low", *ARADDR_5_4)
    word3_n = patch.nand2("read_word3_n", READ_WORD_3, low_pair)
    # Two inverters share the decode's fanout: one of x2 drive takes the four quarters, on the long wire, and a
    # small one the read response beside it.
    word3_local = patch.cell("INVX2", "read_word3_local", {"A": word3_n, "Y": patch.net("read_word3_local")})
    word3_local_response = patch.inv("read_word3_local_response", word3_n)
    # The word decode goes out to the mask flops' clusters, a quarter of the bits on each buffer.
    word3 = [patch.cell("BUF", f"read_word3_{quarter}", {"A": word3_local, "Y": patch.net(f"read_word3_{quarter}")})
             for quarter in range(4)]
    for name in ("read_word_low", "read_word3_n", "read_word3_local", "read_word3_local_response"):
        PINNED[name] = driver_of(netlist, READ_WORD_3)
    mapped = patch.nor2("read_mapped_n", READ_MAPPED, word3_local_response)
    mapped = patch.inv("read_mapped", mapped)
    for instance, pin in loads[READ_MAPPED]:
        if not instance.startswith("steer_"):
            patch.rewire(instance, pin, mapped)
    for bit in range(16):
        flop = next(name for name in netlist.instances if name.startswith(f"u_axi.axi_rdata[{bit}]$"))
        data = netlist.instances[flop][1]["D"]
        driver = next(name for name, (master, pins) in netlist.instances.items() if pins.get("Y") == data)
        master, pins = netlist.instances[driver]
        if master.startswith("INV"):
            data_n = pins["A"]
        else:
            data_n = patch.inv(f"read_data_n_{bit}", data)
        term = patch.nand2(f"read_term_n_{bit}", word3[bit // 4], mask_far[bit])
        PINNED[f"read_term_n_{bit}"] = flop
        patch.rewire(flop, "D", patch.nand2(f"read_data_{bit}", data_n, term))
        PINNED[f"read_data_{bit}"] = flop

    # allowance load
    for unit, (instance, pin, form) in ALLOWANCE_GATES.items():
        edge = patch.nor2(f"edge_{unit}", EDGE_N, mask_far[unit])
        PINNED[f"edge_{unit}"] = instance
        edge_n = None
        for gate, gate_pin, gate_form in [(instance, pin, form)] + ALLOWANCE_HIGH_BIT.get(unit, []):
            if gate_form == "or":
                if edge_n is None:
                    edge_n = patch.inv(f"edge_n_{unit}", edge)
                    PINNED[f"edge_n_{unit}"] = gate
                patch.rewire(gate, gate_pin, edge_n)
            else:
                patch.rewire(gate, gate_pin, edge)

    # arcs with a masked unit: the OR of the arc's eight bits, registered on clk beside the injector
    # Arc 0's register holds the flag's complement, so that each register's QN has the polarity that its
    # injector's gate needs.
    arc_masked, arc_clear, arc_bank = {}, {}, {}
    for arc in (0, 1):
        bits = [mask_far[unit_at(arc, position)] for position in range(8)]
        pairs = [patch.nor2(f"arc{arc}_pair{index}", bits[2 * index], bits[2 * index + 1]) for index in range(4)]
        quads = [patch.nand2(f"arc{arc}_quad{index}", pairs[2 * index], pairs[2 * index + 1]) for index in range(2)]
        clear = patch.nor2(f"arc{arc}_clear", quads[0], quads[1])
        if arc == 0:
            arc_masked[arc] = patch.cell("SDFH", f"arc_flop_{arc}", {"D": clear, "QN": patch.net(f"arc{arc}_masked"),
                                                                    "CLK": None, "SE": None, "SI": None})
            arc_bank[arc] = patch.cell("BUF", f"arc{arc}_masked_bank", {"A": arc_masked[arc],
                                                                       "Y": patch.net(f"arc{arc}_masked_bank")})
        else:
            masked = patch.inv(f"arc{arc}_masked_d", clear)
            arc_clear[arc] = patch.cell("SDFH", f"arc_flop_{arc}", {"D": masked, "QN": patch.net(f"arc{arc}_clear"
                                                                    "_q"), "CLK": None, "SE": None, "SI": None})
            arc_masked[arc] = patch.inv(f"arc{arc}_masked", arc_clear[arc])
            arc_bank[arc] = arc_masked[arc]

    # bank fallback: usable' = ~(unusable | (arc masked & ~allowed))
    for (bank, arc), unusable in BANK_UNUSABLE.items():
        if (bank, arc) in BANK_NOT_ALLOWED:
            not_allowed = BANK_NOT_ALLOWED[(bank, arc)]
            if (bank, arc) in FAR_NOT_ALLOWED:
                # a weak register output far from the bank's gate goes there through a buffer
                not_allowed = patch.cell("BUF", f"not_allowed{bank}{arc}_far",
                                         {"A": not_allowed, "Y": patch.net(f"not_allowed{bank}{arc}_far")})
        else:
            allowed = patch.nand2(f"allowed{bank}{arc}", SECOND_OK_N[arc], SECOND_SHARED_N[arc])
            not_allowed = patch.inv(f"not_allowed{bank}{arc}", allowed)
        usable = patch.cell("AOI21", f"usable{bank}{arc}", {"A1": arc_bank[arc], "A2": not_allowed, "B": unusable,
                                                            "Y": patch.net(f"usable{bank}{arc}")})
        PINNED[f"usable{bank}{arc}"] = driver_of(netlist, unusable)
        new_unusable = patch.inv(f"unusable{bank}{arc}", usable)
        PINNED[f"unusable{bank}{arc}"] = driver_of(netlist, unusable)
        for instance, pin in loads[unusable]:
            patch.rewire(instance, pin, new_unusable)

    # injectors: no retarget while the arc has a masked unit, gated where retarget_now is made
    for arc, spec in INJECTOR.items():
        if arc == 0:
            allowed = patch.nor2(f"retarget{arc}", spec["retarget_n"], arc_masked[arc])
            driven = patch.inv(f"retarget{arc}_n", allowed)
        else:
            allowed_n = patch.nand2(f"retarget{arc}_n", spec["retarget"], arc_clear[arc])
            driven = patch.inv(f"retarget{arc}", allowed_n)
        PINNED[driven.replace("steer_", "")] = spec["retarget_buffer"]
        PINNED[f"retarget{arc}" if arc == 0 else f"retarget{arc}_n"] = spec["retarget_buffer"]
        patch.rewire(spec["retarget_buffer"], "A", driven)

    # THRESHOLD[0]: the sampler's loads skip the hold cell, which keeps only the read-back branch
    for instance, pin in THRESHOLD0_SAMPLER:
        patch.rewire(instance, pin, THRESHOLD0_QN)
    patch.rewire(*THRESHOLD0_READ, patch.inv("threshold0_read", THRESHOLD0_DELAYED))
    return patch, loads, mask



# Spare types that can stand for each logical kind, with the pin map of each
FORMS = {
    "NAND2": [("NAND2x1", {"A": "A", "B": "B"}), ("OAI21x1", {"A1": "A", "A2": "A", "B": "B"}),
              ("AOI21x1", {"A1": "A", "A2": "B", "B": "<low>"})],
    "NOR2": [("NOR2x1", {"A": "A", "B": "B"}), ("AOI21x1", {"A1": "A", "A2": "A", "B": "B"}),
             ("OAI21x1", {"A1": "A", "A2": "B", "B": "<high>"})],
    "INV": [("INVx1", {"A": "A"}), ("NAND2x1", {"A": "A", "B": "A"}), ("NOR2x1", {"A": "A", "B": "A"})],
    "AOI22": [("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "AOI21": [("AOI21x1", {"A1": "A1", "A2": "A2", "B": "B"})],
    "XNOR2": [("XNOR2x2", {"A": "A", "B": "B"})],
    "SDFH": [("SDFHx1", {"CLK": "CLK", "D": "D", "SE": "SE", "SI": "SI"})],
    "BUF": [("XOR2x2", {"A": "A", "B": "<low>"}), ("XNOR2x2", {"A": "A", "B": "<high>"}), ("BUFx2", {"A": "A"})],
    "DLY": [("XOR2x2", {"A": "A", "B": "<low>"}), ("XNOR2x2", {"A": "A", "B": "<high>"})],
    # an inverter of x2 drive, for a long wire
    "INVX2": [("XNOR2x2", {"A": "A", "B": "<low>"}), ("XOR2x2", {"A": "A", "B": "<high>"}), ("INVx1", {"A": "A"})],
    # sign-off wants a buffer between a port and logic, so a port takes a BUFx2 alone
    "PORTBUF": [("BUFx2", {"A": "A"})],
    # an inverting stage of a hold delay: the slow OAI22 first, of which every cluster keeps one
    "HOLDINV": [("OAI22x1", {"A1": "A", "A2": "<low>", "B1": "<high>", "B2": "<high>"}), ("INVx1", {"A": "A"}),
                ("NAND2x1", {"A": "A", "B": "A"}), ("NOR2x1", {"A": "A", "B": "A"})],
}
OUTPUT_PIN = {"SDFH": "QN"}


def read_def_places(path):
    """Instance and port positions (um) from a DEF."""
    places, ports = {}, {}
    unit = 1000
    section = None
    port = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / unit,
                                                                 int(match.group(4)) / unit)
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    port = match.group(1).replace("\\", "")
                match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
                if match and port:
                    ports[port] = (int(match.group(1)) / unit, int(match.group(2)) / unit)
    return places, ports


def read_spares(path):
    spares = []
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            spares.append({"name": row["instance"], "master": row["master"].replace("_ASAP7_75t_L", ""),
                           "x": float(row["x_um"]), "y": float(row["y_um"]), "cluster": int(row["cluster"])})
    return spares


def assign(patch, netlist, places, ports, spares, rounds=6):
    """Each logical cell takes the nearest free spare of a form it can use, from the centroid of its pins."""
    driver = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "GCLK", "CON", "SN"):
                driver[net] = name
    rewired = collections.defaultdict(list)
    for instance, pin, net in patch.rewires:
        rewired[net].append(instance)
    new_driver = {}
    for index, (name, kind, pins) in enumerate(patch.cells):
        output = pins.get("Y") or pins.get("QN")
        new_driver[output] = index
    new_loads = collections.defaultdict(list)
    for index, (name, kind, pins) in enumerate(patch.cells):
        for pin, net in pins.items():
            if net and pin not in ("Y", "QN"):
                new_loads[net].append(index)

    def where(net):
        if net in ports:
            return ports[net]
        if net in driver and driver[net] in places:
            return places[driver[net]]
        return None

    def anchors(index, chosen):
        name, kind, pins = patch.cells[index]
        points = []
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("Y", "QN"):
                points += [places[instance] for instance in rewired.get(net, [])]
                points += [chosen[other] for other in new_loads.get(net, []) if other in chosen]
            elif net in new_driver:
                if new_driver[net] in chosen:
                    points.append(chosen[new_driver[net]])
            else:
                point = where(net)
                if point:
                    points.append(point)
        return points

    chosen, result = {}, {}
    spares = [spare for spare in spares if spare["name"] != CLOCK_ROOT_SPARE[0] and spare["name"] not in CLOCK_BUFFERS]
    order = sorted(range(len(patch.cells)), key=lambda index: rank(patch.cells[index]))
    for _ in range(rounds):
        free = {spare["name"]: spare for spare in spares}
        used_clusters = set()
        result = {}
        for index in order:
            name, kind, pins = patch.cells[index]
            points = anchors(index, chosen)
            if name in PINNED:
                pinned = PINNED[name]
                points = [ports[pinned[5:]] if pinned.startswith("port:") else places[pinned]]
            if not points:
                points = [(60.0, 20.0)]
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            best = None
            for form_rank, (master, pin_map) in enumerate(FORMS[kind]):
                for spare in free.values():
                    if spare["master"] != master:
                        continue
                    if kind == "SDFH" and spare["cluster"] in used_clusters:
                        continue
                    if name in FLOP_SPARES and spare["name"] != FLOP_SPARES[name]:
                        continue
                    if allowed_clusters(name) and spare["cluster"] not in allowed_clusters(name):
                        continue
                    if kind == "SDFH" and (spare["cluster"] in ARC_FLOP_CLUSTERS.values()) != \
                            name.startswith("arc_flop_"):
                        continue
                    if name.startswith("arc_flop_") and spare["cluster"] != ARC_FLOP_CLUSTERS[int(name[-1])]:
                        continue
                    distance = abs(spare["x"] - x) + abs(spare["y"] - y) + 15.0 * form_rank
                    if name.startswith(SAME_CLUSTER):
                        flop = result.get(patch_index(patch, "mask_flop_" + name.split("_")[-1]))
                        if flop and spare["cluster"] != flop["spare"]["cluster"]:
                            continue
                    if best is None or distance < best[0]:
                        best = (distance, spare, master, pin_map)
            if best is None:
                raise SystemExit(f"steer_eco: no spare left for {name} ({kind})")
            _, spare, master, pin_map = best
            del free[spare["name"]]
            if kind == "SDFH":
                used_clusters.add(spare["cluster"])
            result[index] = {"spare": spare, "master": master, "pins": pin_map}
            chosen[index] = (spare["x"], spare["y"])
    improve(patch, netlist, places, ports, driver, rewired, new_driver, new_loads, result, free)
    return result


# Wire length that a driver takes within the slew limit at SS, as half the perimeter of its net's box (um). A
# routed net runs about 1.3 times its box; the x2 spares reached 400 ps on 200 um of routed wire, the x1
# spares 350 to 460 ps on 110 to 145 um, against a limit of 320 ps.
def wire_budget(master):
    if master is None:
        return 150.0                     # an input port, driven by the SDC's driving cell
    size = re.search(r"x(\d+)", master.split("_")[0])
    strength = int(size.group(1)) if size else 1
    return {1: 60.0, 2: 95.0}.get(strength, 150.0)


def improve(patch, netlist, places, ports, driver, rewired, new_driver, new_loads, result, free, passes=10):
    """Local search after the greedy assignment: a cell moves to a free spare or swaps with a cell of the same
    master wherever that lowers the sum over the patch's nets of the net's box plus a steep charge for the part
    of it beyond its driver's wire budget. Flops, the cells held to a flop's cluster and the cells on clk paths
    that one instance places stay where the greedy assignment put them; the other cells that one instance places
    keep a pull towards it. The order is fixed and nothing is drawn at random, so the result repeats."""
    nets = collections.defaultdict(lambda: {"driver": None, "cells": [], "points": []})
    for index, (name, kind, pins) in enumerate(patch.cells):
        for pin, net in pins.items():
            if not net:
                continue
            entry = nets[net]
            if pin in ("Y", "QN"):
                entry["driver"] = index
            entry["cells"].append(index)
    for net, instances in rewired.items():
        nets[net]["points"] += [places[instance] for instance in instances if instance in places]
    # A net of release 1.1 that gains loads is routed again whole, with its old loads
    old_loads = collections.defaultdict(list)
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net in nets and nets[net]["driver"] is None and pin not in ("Y", "QN", "GCLK", "CON", "SN") \
                    and instance in places:
                old_loads[net].append(places[instance])
    budgets = {}
    for net, entry in nets.items():
        entry["points"] += old_loads.get(net, [])
        if entry["driver"] is None:
            if net in ports:
                entry["points"].append(ports[net])
            elif net in driver and driver[net] in places:
                entry["points"].append(places[driver[net]])
                budgets[net] = wire_budget(netlist.instances[driver[net]][0])
            else:
                budgets[net] = None
    cell_nets = collections.defaultdict(set)
    for net, entry in nets.items():
        for index in entry["cells"]:
            cell_nets[index].add(net)

    def form_rank(index, master):
        kind = patch.cells[index][1]
        return next(rank for rank, (form, _) in enumerate(FORMS[kind]) if form == master)

    def net_cost(net):
        entry = nets[net]
        points = entry["points"] + [(result[index]["spare"]["x"], result[index]["spare"]["y"])
                                    for index in entry["cells"]]
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        box = max(xs) - min(xs) + max(ys) - min(ys)
        if entry["driver"] is not None:
            budget = wire_budget(result[entry["driver"]]["master"])
        else:
            budget = budgets.get(net, 150.0)
        return box + (20.0 * max(0.0, box - budget) if budget else 0.0)

    def cost(indices):
        touched = set()
        for index in indices:
            touched |= cell_nets[index]
        return sum(net_cost(net) for net in sorted(touched)) + \
            sum(15.0 * form_rank(index, result[index]["master"]) for index in indices)

    # A cell placed by one instance keeps a pull towards it, as a two-pin net without a budget.
    for index, (name, kind, pins) in enumerate(patch.cells):
        if name in PINNED and index in result:
            pinned = PINNED[name]
            anchor = f"<anchor {name}>"
            nets[anchor]["points"].append(ports[pinned[5:]] if pinned.startswith("port:") else places[pinned])
            nets[anchor]["cells"].append(index)
            budgets[anchor] = None
            cell_nets[index].add(anchor)

    def movable(index):
        name, kind, _ = patch.cells[index]
        return kind != "SDFH" and not name.startswith(SAME_CLUSTER) and \
            not (name in PINNED and name.startswith(CLK_PATH_CELLS))

    def fits(index, spare):
        allowed = allowed_clusters(patch.cells[index][0])
        return not allowed or spare["cluster"] in allowed

    def swap(index, other):
        # each cell takes the other's spare, with its own kind's pin map for that master
        first, second = result[index], result[other]
        result[index] = {"spare": second["spare"], "master": second["master"],
                         "pins": dict(FORMS[patch.cells[index][1]])[second["master"]]}
        result[other] = {"spare": first["spare"], "master": first["master"],
                         "pins": dict(FORMS[patch.cells[other][1]])[first["master"]]}

    order = sorted((index for index in result if movable(index)), key=lambda index: patch.cells[index][0])
    for _ in range(passes):
        moved = 0
        for index in order:
            kind = patch.cells[index][1]
            masters = {form: pin_map for form, pin_map in FORMS[kind]}
            before = cost([index])
            best = None
            for name in sorted(free):
                spare = free[name]
                if spare["master"] not in masters or not fits(index, spare):
                    continue
                saved = result[index]
                result[index] = {"spare": spare, "master": spare["master"], "pins": masters[spare["master"]]}
                delta = cost([index]) - before
                result[index] = saved
                if delta < -0.5 and (best is None or delta < best[0]):
                    best = (delta, "free", name)
            for other in order:
                other_masters = {form: pin_map for form, pin_map in FORMS[patch.cells[other][1]]}
                if other == index or result[other]["master"] not in masters or \
                        result[index]["master"] not in other_masters or not fits(index, result[other]["spare"]) or \
                        not fits(other, result[index]["spare"]):
                    continue
                pair = [index, other]
                was = cost(pair)
                saved = result[index], result[other]
                swap(index, other)
                delta = cost(pair) - was
                result[index], result[other] = saved
                if delta < -0.5 and (best is None or delta < best[0]):
                    best = (delta, "swap", other)
            if best is None:
                continue
            moved += 1
            if best[1] == "free":
                spare = free.pop(best[2])
                free[result[index]["spare"]["name"]] = result[index]["spare"]
                result[index] = {"spare": spare, "master": spare["master"], "pins": masters[spare["master"]]}
            else:
                swap(index, best[2])
        if not moved:
            break


# Order of assignment: flops, cells held to a flop's cluster, then the pinned cells on the tightest paths
FIRST_PINNED = ("awaddr3_port", "wstrb1_port", "write_error", "edge_", "read_data_", "read_word", "retarget", "usable", "unusable",
                "addr_", "fire_", "enable", "write0_local", "write1_local", "keep0_local", "keep1_local",
                "write0_root", "write1_root", "keep0_root", "keep1_root")


def rank(cell):
    name, kind = cell[0], cell[1]
    if kind == "SDFH":
        return (0, name)
    if name.startswith(SAME_CLUSTER):
        return (1, name)
    if name in PINNED and name.endswith("_drive"):
        return (1.1, name)
    if kind == "PORTBUF":
        # the buffers held beside their pins first, then the write data's, which may sit anywhere on the way
        return (1.1 if name in PINNED else 1.2, name)
    if re.match(r"(write|keep)[01]_[01]$", name):
        # the write-enable halves drive the longest wires of the patch, and take their spares before the rest
        return (1.45, name)
    if name.startswith("read_term_n_"):
        return (1.6, name)
    if allowed_clusters(name):
        return (1.4 if name.startswith("read_word") else 1.5, name)
    if name in PINNED:
        return (2 if name.startswith(FIRST_PINNED) else 3, name)
    return (4, name)


# The AXI slave's own logic: the write decode beside its pins, the read-back beside the read data register
CLUSTER_GROUPS = [
    (("addr_", "fire_", "enable", "write0_local", "keep0_local", "write1_local", "keep1_local"),
     {0, 24}),
    (("read_data_", "read_word_low", "read_word3_n", "read_word3_local", "read_mapped"), {1, 2, 3, 25, 26, 27}),
]


def allowed_clusters(name):
    for prefixes, clusters in CLUSTER_GROUPS:
        if name.startswith(prefixes):
            return clusters
    return None


def patch_index(patch, name):
    for index, cell in enumerate(patch.cells):
        if cell[0] == name:
            return index
    return None


# aclk delay chain: aclk_delay7130 follows its first buffer, aclk_delay7127 its fourth
CLOCK_TAP = "aclk_delay7129"
LEAF_DELAYS = {}
HOLD_GROUPS = ["bottom_west"]
HOLD_GROUP_STAGES = 4       # inverting stages, an even number; two left the last run 4 ps short at SS


def finish_flops(patch, result, netlist, places):
    """Clock branch, scan enable and scan order of the mask flops, once they have their clusters."""
    flops = [index for index, cell in enumerate(patch.cells) if cell[0].startswith("mask_flop_")]
    rows = {"bottom": [], "top": []}
    for index in flops:
        spare = result[index]["spare"]
        rows["bottom" if spare["y"] < 36.5 else "top"].append(index)
    free = {}
    used = {entry["spare"]["name"] for entry in result.values()}

    def nearest_buffer(x, y):
        best = None
        for spare in SPARES:
            if spare["master"] != "BUFx2" or spare["name"] in used:
                continue
            distance = abs(spare["x"] - x) + abs(spare["y"] - y)
            if best is None or distance < best[0]:
                best = (distance, spare)
        used.add(best[1]["name"])
        return best[1]

    # six leaves, a west, middle and east third of each row, under one root
    groups = {}
    for row, members in rows.items():
        members = sorted(members, key=lambda i: result[i]["spare"]["x"])
        third = (len(members) + 2) // 3
        for side, part in (("west", members[:third]), ("middle", members[third:2 * third]),
                           ("east", members[2 * third:])):
            if part:
                groups[f"{row}_{side}"] = part
    centres = {}
    for group, members in groups.items():
        x = sum(result[i]["spare"]["x"] for i in members) / len(members)
        y = sum(result[i]["spare"]["y"] for i in members) / len(members)
        centres[group] = (x, y)
    # One root beside the aclk delay chain, so that the chain sees one small load. The nearer leaves get
    # buffers in front, by the arrivals of the last ECO run, so that every leaf meets the aclk registers' mean.
    root = next(spare for spare in SPARES if spare["name"] == CLOCK_ROOT_SPARE[0])
    used.add(root["name"])
    index = len(patch.cells)
    patch.cells.append(["clock_root", "BUF", {"A": CLOCK_TAP, "Y": patch.net("clock_root")}])
    result[index] = {"spare": root, "master": "BUFx2", "pins": {"A": "A"}}
    # The root drives one buffer a row, at the row's centre, and these drive the row's leaves.
    mids = {}
    for row in ("bottom", "top"):
        members = [centre for group, centre in centres.items() if group.startswith(row)]
        if not members:
            continue
        spare = nearest_buffer(sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members))
        index = len(patch.cells)
        patch.cells.append([f"clock_{row}", "BUF", {"A": patch.net("clock_root"), "Y": patch.net(f"clock_{row}")}])
        result[index] = {"spare": spare, "master": "BUFx2", "pins": {"A": "A"}}
        mids[row] = patch.net(f"clock_{row}")
    for group, (x, y) in centres.items():
        source = mids[group.split("_")[0]]
        for stage in range(LEAF_DELAYS.get(group, 0)):
            spare = nearest_buffer(x, y)
            index = len(patch.cells)
            output = patch.net(f"clock_{group}_delay{stage}")
            patch.cells.append([f"clock_{group}_delay{stage}", "BUF", {"A": source, "Y": output}])
            result[index] = {"spare": spare, "master": "BUFx2", "pins": {"A": "A"}}
            source = output
        spare = nearest_buffer(x, y)
        index = len(patch.cells)
        patch.cells.append([f"clock_{group}", "BUF", {"A": source, "Y": patch.net(f"clock_{group}")}])
        result[index] = {"spare": spare, "master": "BUFx2", "pins": {"A": "A"}}
        for flop in groups[group]:
            patch.cells[flop][2]["CLK"] = patch.net(f"clock_{group}")

    # scan enable of the nearest register, and the chain: bottom row west to east, top row east to west
    enables = []
    for name, (master, pins) in netlist.instances.items():
        if master.startswith("SDFH") and name in places and "SE" in pins and not name.startswith("spare_"):
            enables.append((places[name], pins["SE"]))
    order = sorted(rows["bottom"], key=lambda i: result[i]["spare"]["x"]) + \
        sorted(rows["top"], key=lambda i: -result[i]["spare"]["x"])
    def nearest_spare(kind, x, y):
        best = None
        for rank, (master, pin_map) in enumerate(FORMS[kind]):
            for spare in SPARES:
                if spare["master"] != master or spare["name"] in used:
                    continue
                distance = abs(spare["x"] - x) + abs(spare["y"] - y) + 15.0 * rank
                if best is None or distance < best[0]:
                    best = (distance, spare, master, pin_map)
        used.add(best[1]["name"])
        return best[1:]

    def delayed(net, name, x, y, stages):
        # a scan link through delay cells beside its receiving flop, for hold in both modes
        for stage in range(stages):
            spare, master, pin_map = nearest_spare("DLY", x, y)
            index = len(patch.cells)
            output = patch.net(f"{name}_delay{stage}")
            patch.cells.append([f"{name}_delay{stage}", "DLY", {"A": net, "Y": output}])
            result[index] = {"spare": spare, "master": master, "pins": pin_map}
            net = output
        return net

    # The latest leaf at SS takes its flops' write data through inverting stages beside the flop, for hold
    # from the ports. A delay cell of its own would lie far off, the cluster's being taken, and its long wires
    # would break the slew limit.
    for group in HOLD_GROUPS:
        for flop in groups.get(group, []):
            unit = patch.cells[flop][0].split("_")[-1]
            data_cell = patch.cells[patch_index(patch, f"mask_d_{unit}")][2]
            spare = result[flop]["spare"]
            net = data_cell["A2"]
            for stage in range(HOLD_GROUP_STAGES):
                spare_stage, master, pin_map = nearest_spare("HOLDINV", spare["x"], spare["y"])
                index = len(patch.cells)
                output = patch.net(f"wdata{unit}_hold{stage}")
                patch.cells.append([f"wdata{unit}_hold{stage}", "HOLDINV", {"A": net, "Y": output}])
                result[index] = {"spare": spare_stage, "master": master, "pins": pin_map}
                net = output
            data_cell["A2"] = net

    previous = CHAIN_LAST_QN
    for flop in order:
        spare = result[flop]["spare"]
        pins = patch.cells[flop][2]
        pins["SE"] = min(enables, key=lambda item: abs(item[0][0] - spare["x"]) + abs(item[0][1] - spare["y"]))[1]
        if previous == CHAIN_LAST_QN:
            # the aclk chain's last flop reaches the first mask flop through two inverters beside it, for hold
            for stage in range(2):
                spare_inverter, master, pin_map = nearest_spare("INV", *places[CHAIN_LAST])
                index = len(patch.cells)
                output = patch.net(f"scan_first_{stage}")
                patch.cells.append([f"scan_first_{stage}", "INV", {"A": previous, "Y": output}])
                result[index] = {"spare": spare_inverter, "master": master, "pins": pin_map}
                previous = output
            pins["SI"] = previous
        else:
            stages = HOLD_STAGES.get(f"scan_{patch.cells[flop][0]}", SCAN_LINK_STAGES["mask"])
            pins["SI"] = delayed(previous, f"scan_{patch.cells[flop][0]}", spare["x"], spare["y"], stages)
        previous = pins["QN"]
    patch.rewire(*CHAIN_OUT_BUFFER, previous)

    # arc flags: a clk leaf, and a place in the nearest link of a clk chain
    chains = read_chains(CHAINS_FILE)
    inserted = []
    for index, (name, kind, pins) in enumerate(patch.cells):
        if not name.startswith("arc_flop_"):
            continue
        spare = result[index]["spare"]

        def distance(point):
            return abs(point[0] - spare["x"]) + abs(point[1] - spare["y"])

        pins["CLK"] = ARC_FLOP_LEAVES[int(name[-1])]
        pins["SE"] = min(enables, key=lambda item: distance(item[0]))[1]
        best = None
        for chain, clock, members in chains:
            if clock != "clk":
                continue
            for position in range(len(members) - 1):
                first, second = members[position], members[position + 1]
                if first not in places or second not in places:
                    continue
                cost = distance(places[first]) + distance(places[second])
                if best is None or cost < best[0]:
                    best = (cost, chain, position, first, second)
        _, chain, position, first, second = best
        pins["SI"] = netlist.instances[second][1]["SI"]
        link = ARC_SCAN_SOURCE.get(name, pins["QN"])
        patch.rewire(second, "SI", delayed(link, f"scan_{name}", *places[second],
                                           HOLD_STAGES.get(f"scan_{name}", SCAN_LINK_STAGES["arc"])))
        inserted.append((chain, position + 1, spare["name"]))
    return order, inserted


def place_mask_flops(netlist, places, spares):
    """Each mask flop takes a spare flop near the logic that it feeds: twice the unit's allowance gate, whose path
    is the tightest, and once the read data register of its bit. One flop a cluster, the flag registers' clusters
    apart; a greedy start, then exchanges of two flops' spares while the sum of distances falls."""
    targets = {}
    for unit in range(16):
        gate = places[ALLOWANCE_GATES[unit][0]]
        read = places[next(name for name in netlist.instances if name.startswith(f"u_axi.axi_rdata[{unit}]$"))]
        targets[unit] = ((2 * gate[0] + read[0]) / 3, (2 * gate[1] + read[1]) / 3)
    flops = {}
    for spare in spares:
        if spare["master"] == "SDFHx1" and spare["cluster"] not in ARC_FLOP_CLUSTERS.values():
            flops.setdefault(spare["cluster"], spare)

    def distance(unit, spare):
        return abs(spare["x"] - targets[unit][0]) + abs(spare["y"] - targets[unit][1])

    chosen = {}
    for unit in sorted(targets, key=lambda unit: min(distance(unit, spare) for spare in flops.values())):
        free = [spare for spare in flops.values() if spare["name"] not in {s["name"] for s in chosen.values()}]
        chosen[unit] = min(free, key=lambda spare: (distance(unit, spare), spare["name"]))
    improved = True
    while improved:
        improved = False
        for first in range(16):
            for second in range(first + 1, 16):
                now = distance(first, chosen[first]) + distance(second, chosen[second])
                then = distance(first, chosen[second]) + distance(second, chosen[first])
                if then < now - 0.01:
                    chosen[first], chosen[second] = chosen[second], chosen[first]
                    improved = True
        taken = {spare["name"] for spare in chosen.values()}
        for unit in range(16):
            for spare in flops.values():
                if spare["name"] not in taken and distance(unit, spare) < distance(unit, chosen[unit]) - 0.01:
                    taken.discard(chosen[unit]["name"])
                    chosen[unit] = spare
                    taken.add(spare["name"])
                    improved = True
    for unit, spare in chosen.items():
        FLOP_SPARES[f"mask_flop_{unit}"] = spare["name"]


def read_chains(path):
    chains = collections.OrderedDict()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, clock, position, instance = line.split()
            chains.setdefault((chain, clock), []).append(instance.replace("\\", ""))
    return [(chain, clock, members) for (chain, clock), members in chains.items()]


def write_chains(path, base_path, patch, result, order, inserted):
    """The chains after the patch: the mask flops close the aclk chain, each arc flag sits in a clk chain."""
    chains = read_chains(base_path)
    mask_spares = [result[index]["spare"]["name"] for index in order]
    with open(path, "w") as handle:
        handle.write("# Generated by flow/steer_eco.py from release 1.1's chains and the STEER_MASK patch\n")
        handle.write("# chain clock position instance\n")
        for chain, clock, members in chains:
            members = list(members)
            for inserted_chain, position, instance in sorted(inserted, key=lambda item: -item[1]):
                if inserted_chain == chain and clock == "clk":
                    members.insert(position, instance)
            if members[-1] == CHAIN_LAST:
                members += mask_spares
            for position, instance in enumerate(members):
                handle.write(f"{chain} {clock} {position} {instance}\n")



def emit(patch, result, netlist, args):
    """Layout edit (Tcl), patched netlist (Verilog) and the patch tables."""
    os.makedirs(args.out, exist_ok=True)
    connections = {}            # (instance, pin) -> net
    spare_of = {}
    new_nets = set()
    for index, (name, kind, pins) in enumerate(patch.cells):
        entry = result[index]
        spare = entry["spare"]
        spare_of[name] = spare["name"]
        cluster = f"spare_{spare['cluster']:02d}"
        master_pins = netlist.instances[spare["name"]][1]
        for spare_pin in master_pins:
            if spare_pin not in entry["pins"]:
                raise SystemExit(f"steer_eco: {spare['name']} pin {spare_pin} has no use in {name}")
        for spare_pin, logical in entry["pins"].items():
            if logical == "<low>":
                net = f"{cluster}_low"
            elif logical == "<high>":
                net = f"{cluster}_high"
            else:
                net = pins[logical]
            connections[(spare["name"], spare_pin)] = net
        output = OUTPUT_PIN.get(kind, "Y")
        connections[(spare["name"], output)] = pins[output]
        new_nets.add(pins[output])
    for instance, pin, net in patch.rewires:
        connections[(instance, pin)] = net

    changed = set(new_nets)
    for (instance, pin), net in connections.items():
        old = netlist.instances[instance][1].get(pin)
        if old != net:
            if old:
                changed.add(old)
            changed.add(net)
    changed = sorted(net for net in changed if net)

    with open(os.path.join(args.out, "patch.tcl"), "w") as handle:
        handle.write("# Generated by flow/steer_eco.py from release 1.1's routed netlist; the STEER_MASK patch\n")
        handle.write("set steer_block [ord::get_db_block]\n")
        handle.write("set steer_new_nets {\n")
        for net in sorted(new_nets):
            handle.write(f"  {{{net}}}\n")
        handle.write("}\nset steer_connections {\n")
        for (instance, pin), net in sorted(connections.items()):
            handle.write(f"  {{{instance}}} {pin} {{{net}}}\n")
        handle.write("}\nset steer_changed_nets {\n")
        for net in changed:
            handle.write(f"  {{{net}}}\n")
        handle.write("}\n")
    with open(os.path.join(args.out, "changed_nets.txt"), "w") as handle:
        handle.write("".join(net + "\n" for net in changed))

    # patched netlist: only the instances that the patch touches are rewritten
    text = open(args.netlist).read()
    touched = collections.defaultdict(dict)
    for (instance, pin), net in connections.items():
        touched[instance][pin] = net
    pattern = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);\n", re.M | re.S)
    pieces, last = [], 0
    for match in pattern.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if name not in touched:
            continue
        master, pins = netlist.instances[name]
        merged = {pin: touched[name].get(pin, net) for pin, net in pins.items()}
        for pin, net in touched[name].items():
            merged.setdefault(pin, net)
        pieces.append(text[last:match.start()])
        pieces.append(f" {master} {verilog_name(name)}(" +
                      ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in merged.items()) + ");\n")
        last = match.end()
        del touched[name]
    if touched:
        raise SystemExit(f"steer_eco: instances not found in the netlist: {sorted(touched)[:5]}")
    pieces.append(text[last:])
    patched = "".join(pieces)
    declarations = "".join(f" wire {net};\n" for net in sorted(new_nets))
    first_wire = patched.index("\n wire ")
    patched = patched[:first_wire + 1] + declarations + patched[first_wire + 1:]
    with open(os.path.join(args.out, "patched.v"), "w") as handle:
        handle.write("// Generated by flow/steer_eco.py: release 1.1's routed netlist with the STEER_MASK patch\n")
        handle.write(patched)

    # tables
    with open(os.path.join(args.out, "patch_cells.csv"), "w") as handle:
        handle.write("# Generated by flow/steer_eco.py: the STEER_MASK patch on the spare cells\n")
        handle.write("cell,kind,spare,master,cluster,x_um,y_um\n")
        for index, (name, kind, pins) in enumerate(patch.cells):
            spare = result[index]["spare"]
            handle.write(f"{name},{kind},{spare['name']},{result[index]['master']},{spare['cluster']},"
                         f"{spare['x']:.3f},{spare['y']:.3f}\n")
    return changed


def verilog_name(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$", name):
        return name
    return "\\" + name + " "


SPARES = []
UNIT_HALF = {}          # unit -> write-enable buffer: the west and the east four flops of each byte
CLOCK_ROOT_SPARE = []   # the buffer nearest the tap, kept for the clock branch's root
CLOCK_BUFFERS = []      # the clock branch's buffers, kept from the data cells
FLOP_SPARES = {}        # the trial's spare flop of each mask and flag register, kept in the final assignment
FAR_UNITS = set()       # units whose mask flop lies far from the allowance gate
FAR_NOT_ALLOWED = {(0, 0)}   # u_sampler.first_ok[0], an x1 register 90 um from bank 0's gate
FAR_DISTANCE = 90.0     # um, flop to allowance gate
# Cells on clk paths stay beside the instance that places them; the aclk cells of the AXI slave, with more slack,
# may move for shorter wires.
CLK_PATH_CELLS = ("edge_", "usable", "unusable", "retarget", "allowed", "not_allowed", "threshold0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="release 1.1's routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.1's routed DEF")
    parser.add_argument("--spares", required=True, help="release 1.1's spare map")
    parser.add_argument("--chains", required=True, help="release 1.1's scan chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    globals()["CHAINS_FILE"] = args.chains
    netlist = Netlist(args.netlist)
    patch, loads, mask = build_patch(netlist)
    places, ports = read_def_places(args.def_file)
    SPARES.extend(read_spares(args.spares))
    tap = places[driver_of(netlist, CLOCK_TAP)]
    CLOCK_ROOT_SPARE.append(min((spare for spare in SPARES if spare["master"] == "BUFx2"),
                                key=lambda spare: abs(spare["x"] - tap[0]) + abs(spare["y"] - tap[1]))["name"])
    # The clock branch takes its buffers first: a trial assignment places the flops and their branch, whose
    # buffers are then kept out of the data cells' reach. The trial's flops also split each byte into a west and an
    # east half for the write-enable buffers.
    place_mask_flops(netlist, places, SPARES)
    spare_at = {spare["name"]: spare for spare in SPARES}
    for unit in range(16):
        flop = spare_at[FLOP_SPARES[f"mask_flop_{unit}"]]
        gate = places[ALLOWANCE_GATES[unit][0]]
        if abs(flop["x"] - gate[0]) + abs(flop["y"] - gate[1]) > FAR_DISTANCE:
            FAR_UNITS.add(unit)
    patch, loads, mask = build_patch(netlist)
    trial = copy.deepcopy(patch)
    saved = dict(FORMS)
    for kind in ("BUF", "PORTBUF"):
        FORMS[kind] = FORMS["DLY"]
    trial_result = assign(trial, netlist, places, ports, SPARES)
    FORMS.update(saved)
    finish_flops(trial, trial_result, netlist, places)
    CLOCK_BUFFERS.extend(entry["spare"]["name"] for index, entry in trial_result.items()
                         if trial.cells[index][0].startswith("clock_"))
    flop_x = {int(trial.cells[index][0].split("_")[-1]): entry["spare"]["x"] for index, entry in trial_result.items()
              if trial.cells[index][0].startswith("mask_flop_")}
    FLOP_SPARES.update({trial.cells[index][0]: entry["spare"]["name"] for index, entry in trial_result.items()
                        if trial.cells[index][1] == "SDFH" and trial.cells[index][0] not in FLOP_SPARES})
    for byte in (0, 1):
        units = sorted(range(8 * byte, 8 * byte + 8), key=lambda unit: flop_x[unit])
        for position, unit in enumerate(units):
            UNIT_HALF[unit] = 2 * byte + position // 4
    patch, loads, mask = build_patch(netlist)
    result = assign(patch, netlist, places, ports, SPARES)
    order, inserted = finish_flops(patch, result, netlist, places)
    changed = emit(patch, result, netlist, args)
    write_chains(os.path.join(args.out, "scan_chains.txt"), args.chains, patch, result, order, inserted)
    by_master = collections.Counter(entry["master"] for entry in result.values())
    clusters = collections.Counter(entry["spare"]["cluster"] for entry in result.values())
    print(f"steer_eco: {len(patch.cells)} cells on spares {dict(sorted(by_master.items()))}")
    print(f"steer_eco: {len(clusters)} clusters, {len(patch.rewires)} rewired pins, {len(changed)} nets changed")


if __name__ == "__main__":
    main()
