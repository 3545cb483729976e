#!/usr/bin/env python3
# Stand-in gate netlist of the slice or the top, for floorplan and flow work ahead of synthesis
import argparse
import os
import random
import re

SRAM_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{}.lef"

GATES = [
    ("sg13g2_nand2_1", ["A", "B"], "Y", 6),
    ("sg13g2_nor2_1", ["A", "B"], "Y", 4),
    ("sg13g2_inv_1", ["A"], "Y", 4),
    ("sg13g2_a22oi_1", ["A1", "A2", "B1", "B2"], "Y", 5),
    ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y", 3),
    ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y", 3),
    ("sg13g2_xnor2_1", ["A", "B"], "Y", 2),
    ("sg13g2_xor2_1", ["A", "B"], "X", 1),
    ("sg13g2_mux2_1", ["A0", "A1", "S"], "X", 2),
    ("sg13g2_nand3_1", ["A", "B", "C"], "Y", 1),
    ("sg13g2_buf_2", ["A"], "X", 2),
]

SLICE_PORTS = [
    ("input", "clk", 1), ("input", "rst_n", 1), ("input", "test_mode", 1), ("input", "scan_en", 1),
    ("input", "scan_in", 3), ("output", "scan_out", 3),
    ("input", "post_in_valid", 1), ("input", "post_in_data", 90),
    ("input", "ctl_valid", 1), ("input", "ctl_layer", 5), ("input", "ctl_next_layer", 5), ("input", "ctl_edge", 10),
    ("input", "ctl_slot", 6), ("input", "ctl_first", 1), ("input", "ctl_last", 1),
    ("input", "ctl_first_iteration", 1), ("input", "ctl_lane_mask", 15), ("input", "ctl_beta", 2),
    ("input", "ctl_squash", 1),
    ("output", "post_out_valid", 1), ("output", "post_out_data", 90),
    ("output", "stat_valid", 1), ("output", "stat_unsat", 1), ("output", "stat_changed", 1),
    ("input", "bist_start", 1), ("output", "bist_done", 1), ("output", "bist_fail", 4),
]

TOP_PORTS = [
    ("input", "clk_core", 1), ("input", "rst_core_n", 1),
    ("input", "llr_valid", 1), ("output", "llr_ready", 1), ("input", "llr_data", 48), ("input", "llr_tag", 8),
    ("input", "llr_last", 1), ("input", "desc_valid", 1), ("output", "desc_ready", 1), ("input", "desc_data", 64),
    ("output", "out_valid", 1), ("input", "out_ready", 1), ("output", "out_data", 64), ("output", "out_last", 1),
    ("output", "out_tag", 8), ("output", "out_status", 8),
    ("input", "hclk", 1), ("input", "hresetn", 1), ("input", "hsel", 1), ("input", "haddr", 12),
    ("input", "htrans", 2), ("input", "hwrite", 1), ("input", "hsize", 3), ("input", "hburst", 3),
    ("input", "hprot", 4), ("input", "hwdata", 32), ("input", "hready", 1),
    ("output", "hreadyout", 1), ("output", "hrdata", 32), ("output", "hresp", 1), ("output", "irq", 1),
    ("input", "tck", 1), ("input", "tms", 1), ("input", "tdi", 1), ("input", "trst_n", 1), ("output", "tdo", 1),
    ("input", "test_mode", 1), ("input", "scan_en", 1), ("input", "scan_in", 20), ("output", "scan_out", 20),
]


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def escaped(name):
    # Hierarchy levels are joined by "/" as in a flattened synthesis netlist, generate scopes by "."
    name = re.sub(r"(?<!\])\.", "/", name)
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def net_ref(name):
    # A port bit is written as a bit select, every other net as an escaped name
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]", name)
    if match and match.group(1) in Netlist.current.port_names:
        return name
    return escaped(name)


def macro_pins(master):
    text = open(os.path.expandvars(SRAM_LEF.format(master))).read()
    pins = []
    for name, body in re.findall(r"PIN (\S+)(.*?)END \1", text, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        pins.append((name, direction))
    return pins


class Netlist:
    current = None

    def __init__(self, module, ports, seed):
        self.module = module
        self.ports = ports
        self.port_names = {name for _, name, _ in ports}
        self.cells = []
        self.nets = set()
        self.count = 0
        self.random = random.Random(seed)
        Netlist.current = self

    def net(self, name):
        self.nets.add(name)
        return name

    def cell(self, master, name, pins):
        self.cells.append((master, name, pins))

    def tie(self, prefix, high):
        self.count += 1
        name = f"{prefix}.tie{self.count}"
        net = self.net(f"{name}_out")
        if high:
            self.cell("sg13g2_tiehi", name, {"L_HI": net})
        else:
            self.cell("sg13g2_tielo", name, {"L_LO": net})
        return net

    def flop(self, prefix, index, clock, reset, data):
        q = self.net(f"{prefix}.state[{index}]")
        self.cell("sg13g2_dfrbpq_1", f"{prefix}.state[{index}]$_DFF_PN0_",
                  {"CLK": clock, "D": data, "RESET_B": reset, "Q": q})
        return q

    def logic(self, prefix, flops, gates, clock, reset, inputs, window=48):
        """A cloud of gates and registers whose nets stay local, so that it places as a compact block."""
        rand = self.random
        pool = list(inputs) or [self.tie(prefix, False)]
        total = flops + gates
        weights = [gate[3] for gate in GATES]
        flop_every = total / max(flops, 1)
        made_flops = 0
        registered = []
        unread = list(pool)
        for step in range(total):
            if made_flops < flops and step >= made_flops * flop_every:
                data = pool[-1 - rand.randrange(min(window, len(pool)))]
                q = self.flop(prefix, made_flops, clock, reset, data)
                made_flops += 1
                registered.append(q)
                pool.append(q)
                continue
            master, pins, output, _ = rand.choices(GATES, weights)[0]
            connections = {}
            for pin in pins:
                if unread:
                    connections[pin] = unread.pop()
                elif rand.random() < 0.05:
                    connections[pin] = rand.choice(pool)
                else:
                    connections[pin] = pool[-1 - rand.randrange(min(window, len(pool)))]
            out = self.net(f"{prefix}.n{step}")
            connections[output] = out
            self.cell(master, f"{prefix}.g{step}", connections)
            pool.append(out)
        return registered or pool[-8:]

    def macro(self, name, master, clock, reset, sources, prefix):
        """A memory macro with its pins on the nets of a small logic block around it."""
        connections = {}
        outputs = []
        high = self.tie(prefix, True)
        cursor = 0
        for pin, direction in macro_pins(master):
            if direction == "output":
                outputs.append(self.net(f"{name}/{pin}"))
                connections[pin] = outputs[-1]
            elif re.search(r"_CLK$", pin):
                connections[pin] = clock
            elif re.search(r"_DLY$", pin):
                connections[pin] = high
            else:
                connections[pin] = sources[cursor % len(sources)]
                cursor += 1
        self.cell(master, name, connections)
        return outputs

    def write(self, path):
        Netlist.current = self
        lines = [f"// Stand-in netlist written by flow/stub_netlist.py, not a synthesis result",
                 f"module {self.module} ({', '.join(name for _, name, _ in self.ports)});"]
        for direction, name, width in self.ports:
            lines.append(f"  {direction} {'' if width == 1 else f'[{width - 1}:0] '}{name};")
        port_bits = {bit for _, name, width in self.ports for bit in bits(name, width)}
        for net in sorted(self.nets - port_bits):
            lines.append(f"  wire {escaped(net)};")
        for master, name, pins in self.cells:
            buses = {}
            for pin, net in pins.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    buses.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    buses[pin] = net
            body = ", ".join(
                f".{pin}({{{', '.join(net_ref(net[bit]) for bit in sorted(net, reverse=True))}}})"
                if isinstance(net, dict) else f".{pin}({net_ref(net)})" for pin, net in buses.items())
            lines.append(f"  {master} {escaped(name)} ({body});")
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def read_ports(netlist, names):
    return [bit for _, name, width in netlist.ports if name in names for bit in bits(name, width)]


def drive_outputs(netlist, ports, sources, prefix):
    for index, bit in enumerate(ports):
        netlist.cell("sg13g2_buf_2", f"{prefix}.out{index}", {"A": sources[index % len(sources)], "X": bit})


def slice_netlist(seed):
    netlist = Netlist("cn_slice", SLICE_PORTS, seed)
    clock, reset = "clk", "rst_n"
    control = netlist.logic("u_control", 120, 700, clock, reset,
                            read_ports(netlist, {"ctl_valid", "ctl_layer", "ctl_next_layer", "ctl_edge", "ctl_slot",
                                                 "ctl_first", "ctl_last", "ctl_first_iteration", "ctl_lane_mask",
                                                 "ctl_beta", "ctl_squash", "post_in_valid", "test_mode"}))
    sign = netlist.logic("u_sign", 90, 500, clock, reset, control)
    sign_read = []
    for bank in range(2):
        sign_read += netlist.macro(f"u_sign.g_bank[{bank}].u_sram.g_512x16.u_macro", "RM_IHPSG13_2P_512x16_c2_bm_bist",
                                   clock, reset, sign, "u_sign")
    record = netlist.logic("u_record", 120, 600, clock, reset, control)
    record_read = netlist.macro("u_record.u_sram.g_256x32.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                                clock, reset, record, "u_record")
    lane_outputs = []
    lane_q = []
    for lane in range(15):
        data = [f"post_in_data[{6 * lane + bit}]" for bit in range(6)]
        prefix = f"g_lane[{lane}].u_lane"
        lane_q.append(netlist.logic(prefix + ".q", 20, 120, clock, reset, data + control[lane::15]))
        lane_outputs.append(netlist.logic(prefix, 80, 400, clock, reset,
                                          data + sign_read[lane::15] + record_read[lane::15] + lane_q[-1]))

    # Q buffer: a latch array behind one clock gate per entry, read through a multiplexer in each lane
    enable = netlist.logic("u_qbuf.u_write", 34, 120, clock, reset, control)
    stored = [[] for _ in range(15)]
    for entry in range(34):
        gate_clock = netlist.net(f"u_qbuf.g_entry[{entry}].gated_clk")
        netlist.cell("sg13g2_slgcp_1", f"u_qbuf.g_entry[{entry}].u_gate.u_cell",
                     {"CLK": clock, "GATE": enable[entry % len(enable)], "SCE": "test_mode", "GCLK": gate_clock})
        for bit in range(105):
            lane = bit // 7
            q = netlist.net(f"u_qbuf.g_entry[{entry}].g_bit[{bit}].u_latch.data_out")
            netlist.cell("sg13g2_dlhq_1", f"u_qbuf.g_entry[{entry}].g_bit[{bit}].u_latch.u_cell",
                         {"GATE": gate_clock, "D": lane_q[lane][bit % len(lane_q[lane])], "Q": q})
            stored[lane].append(q)
    for lane in range(15):
        lane_outputs[lane] += netlist.logic(f"g_lane[{lane}].u_lane.read", 14, 200, clock, reset, stored[lane])

    bist = netlist.logic("u_bist", 60, 300, clock, reset, read_ports(netlist, {"bist_start"}) + sign_read[:4])
    out_bits = read_ports(netlist, {"post_out_data"})
    for lane in range(15):
        drive_outputs(netlist, out_bits[6 * lane:6 * lane + 6], lane_outputs[lane], f"g_lane[{lane}].u_lane")
    status = netlist.logic("u_status", 20, 80, clock, reset, [group[0] for group in lane_outputs])
    drive_outputs(netlist, read_ports(netlist, {"post_out_valid", "stat_valid", "stat_unsat", "stat_changed"}),
                  status, "u_status")
    drive_outputs(netlist, read_ports(netlist, {"bist_done", "bist_fail"}), bist, "u_bist")
    for index, bit in enumerate(read_ports(netlist, {"scan_out"})):
        netlist.cell("sg13g2_tielo", f"scan_tie{index}", {"L_LO": bit})
    return netlist


def top_netlist(seed):
    netlist = Netlist("ldpc_dec", TOP_PORTS, seed)
    n = netlist.net

    # Clocks, resets and test control as the clocking section lays them out
    functional = n("u_clock.functional_mode")
    netlist.cell("sg13g2_inv_1", "u_clock.u_functional", {"A": "test_mode", "Y": functional})
    capture_core = netlist.logic("u_clock.u_capture_core", 8, 30, "clk_core", "rst_core_n", ["test_mode", "scan_en"])
    capture_hclk = netlist.logic("u_clock.u_capture_hclk", 8, 30, "hclk", "hresetn", ["test_mode", "scan_en"])
    tap_reset = n("u_clock.tap_reset_n")
    stagger = netlist.logic("u_clock.u_stagger", 16, 60, "tck", tap_reset, ["test_mode", "scan_en"])
    gated = {}
    for name, clock, enable in (("core", "clk_core", capture_core), ("hclk", "hclk", capture_hclk)):
        gated[name] = n(f"u_clock.{name}_gated_clock")
        netlist.cell("sg13g2_slgcp_1", f"u_clock.u_gate_{name}.u_cell",
                     {"CLK": clock, "GATE": enable[0], "SCE": functional, "GCLK": gated[name]})
    shift = []
    for group in range(5):
        shift.append(n(f"u_clock.shift_clk[{group}]"))
        netlist.cell("sg13g2_buf_1", f"u_clock.u_stagger.u_shift_buf{group}.u_cell",
                     {"A": stagger[group], "X": shift[-1]})
    clocks = {}
    for name, source, select in (("core", gated["core"], capture_core[1]), ("hclk", gated["hclk"], capture_hclk[1])):
        clocks[name] = n(f"u_clock.{name}_clock")
        netlist.cell("sg13g2_mux2_1", f"u_clock.u_mux_{name}.u_cell",
                     {"A0": source, "A1": shift[0], "S": select, "X": clocks[name]})
    slice_clocks = []
    for index in range(4):
        slice_clocks.append(n(f"u_clock.slice_clock[{index}]"))
        netlist.cell("sg13g2_mux2_1", f"u_clock.u_mux_slice{index}.u_cell",
                     {"A0": gated["core"], "A1": shift[index + 1], "S": capture_core[1], "X": slice_clocks[-1]})
    resets = {}
    for name, clock, source in (("core", clocks["core"], "rst_core_n"), ("hclk", clocks["hclk"], "hresetn"),
                                ("tck", "tck", "trst_n")):
        prefix = f"u_clock.u_reset_{name}"
        stage1 = n(f"{prefix}.stage1")
        stage2 = n(f"{prefix}.stage2")
        high = netlist.tie(prefix, True)
        netlist.cell("sg13g2_dfrbpq_1", f"{prefix}.stage1$_DFF_PN0_",
                     {"CLK": clock, "D": high, "RESET_B": source, "Q": stage1})
        netlist.cell("sg13g2_dfrbpq_1", f"{prefix}.stage2$_DFF_PN0_",
                     {"CLK": clock, "D": stage1, "RESET_B": source, "Q": stage2})
        resets[name] = tap_reset if name == "tck" else n(f"u_clock.{name}_reset_n")
        netlist.cell("sg13g2_mux2_1", f"{prefix}.u_bypass",
                     {"A0": stage2, "A1": source, "S": "test_mode", "X": resets[name]})
    core, host = clocks["core"], clocks["hclk"]
    core_reset, host_reset = resets["core"], resets["hclk"]

    def synchronizer(prefix, clock, reset, data):
        stage1 = n(f"{prefix}.stage1")
        stage2 = n(f"{prefix}.stage2")
        netlist.cell("sg13g2_dfrbpq_1", f"{prefix}.stage1$_DFF_PN0_",
                     {"CLK": clock, "D": data, "RESET_B": reset, "Q": stage1})
        netlist.cell("sg13g2_dfrbpq_1", f"{prefix}.stage2$_DFF_PN0_",
                     {"CLK": clock, "D": stage1, "RESET_B": reset, "Q": stage2})
        return stage2

    # TAP and registers
    tap = netlist.logic("u_tap", 70, 260, "tck", tap_reset, read_ports(netlist, {"tms", "tdi"}))
    host_side = netlist.logic("u_regs.u_host", 420, 1400, host, host_reset,
                              read_ports(netlist, {"hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot",
                                                   "hwdata", "hready"}))
    request = synchronizer("u_regs.u_core.u_request_sync", core, core_reset, host_side[0])
    core_side = netlist.logic("u_regs.u_core", 260, 700, core, core_reset, [request] + host_side[1::4])
    acknowledge = synchronizer("u_regs.u_host.u_acknowledge_sync", host, host_reset, core_side[0])
    host_out = netlist.logic("u_regs.u_host.read", 40, 300, host, host_reset, [acknowledge] + host_side + core_side[::8])
    bist = netlist.logic("u_bist", 160, 700, core, core_reset, core_side[:16] + tap[:8])

    # Ingest, scheduler and release along the spine
    ingest = netlist.logic("u_ingest", 900, 3600, core, core_reset,
                           read_ports(netlist, {"llr_valid", "llr_data", "llr_tag", "llr_last"}))
    schedule = netlist.logic("u_sched", 900, 5200, core, core_reset, ingest[:32] + core_side[:8])
    release = netlist.logic("u_release", 600, 2600, core, core_reset,
                            read_ports(netlist, {"desc_valid", "desc_data", "out_ready"}) + schedule[:64])
    descriptor = netlist.macro("u_release.u_desc_queue.g_64x64.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist",
                               core, core_reset, release, "u_release.u_desc_queue")
    decoded = netlist.macro("u_release.u_dbuf.g_512x64.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist",
                            core, core_reset, schedule[::3], "u_release.u_dbuf")
    release_out = netlist.logic("u_release.out", 160, 600, core, core_reset, release[::2] + descriptor + decoded)

    # Banks with their port registers, and the two rotators
    read_words = []
    write_rotated = netlist.logic("u_banks.u_inverse_rotator", 360, 2200, core, core_reset, ingest[::2] + schedule[::5])
    for bank in range(2):
        for index in range(6):
            prefix = f"u_banks/u_{('even', 'odd')[bank]}{index}"
            ports = netlist.logic(prefix, 200, 380, core, core_reset,
                                  write_rotated[index::6] + ingest[index::12] + bist[:4])
            read_words += netlist.logic(prefix + ".read", 64, 80, core, core_reset,
                                        netlist.macro(f"{prefix}.g_512x64.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist",
                                                      core, core_reset, ports, prefix))
    rotated = netlist.logic("u_banks.u_rotator", 360, 2200, core, core_reset, read_words + schedule[::7])

    # Slices, each with its own scan chains straight from the ports
    slice_results = []
    for index in range(4):
        pins = {"clk": slice_clocks[index], "rst_n": core_reset, "test_mode": "test_mode", "scan_en": "scan_en",
                "post_in_valid": schedule[index], "ctl_valid": schedule[4 + index], "ctl_first": schedule[8 + index],
                "ctl_last": schedule[12 + index], "ctl_first_iteration": schedule[16 + index],
                "ctl_squash": schedule[20 + index], "bist_start": bist[index]}
        for bit in range(3):
            pins[f"scan_in[{bit}]"] = f"scan_in[{3 * index + bit}]"
            pins[f"scan_out[{bit}]"] = f"scan_out[{3 * index + bit}]"
        for field, width in (("ctl_layer", 5), ("ctl_next_layer", 5), ("ctl_edge", 10), ("ctl_slot", 6),
                             ("ctl_lane_mask", 15), ("ctl_beta", 2)):
            for bit in range(width):
                pins[f"{field}[{bit}]"] = schedule[(24 + 7 * bit + index) % len(schedule)]
        for bit in range(90):
            pins[f"post_in_data[{bit}]"] = rotated[(90 * index + bit) % len(rotated)]
        results = []
        for field, width in (("post_out_data", 90), ("post_out_valid", 1), ("stat_valid", 1), ("stat_unsat", 1),
                             ("stat_changed", 1), ("bist_done", 1), ("bist_fail", 4)):
            for bit in bits(field, width):
                results.append(n(f"u_slice{index}/{bit}"))
                pins[bit] = results[-1]
        netlist.cell("cn_slice", f"u_slice{index}", pins)
        slice_results += results
    netlist.logic("u_banks.u_result", 180, 400, core, core_reset, slice_results)

    # Outputs
    drive_outputs(netlist, read_ports(netlist, {"llr_ready"}), ingest, "u_ingest")
    drive_outputs(netlist, read_ports(netlist, {"desc_ready", "out_valid", "out_data", "out_last", "out_tag",
                                                "out_status"}), release_out, "u_release")
    drive_outputs(netlist, read_ports(netlist, {"hreadyout", "hrdata", "hresp", "irq"}), host_out, "u_regs.u_host")
    drive_outputs(netlist, read_ports(netlist, {"tdo"}), tap, "u_tap")
    for bit in range(12, 20):
        netlist.cell("sg13g2_tielo", f"scan_tie{bit}", {"L_LO": f"scan_out[{bit}]"})
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["cn_slice", "ldpc_dec"])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    netlist = slice_netlist(arguments.seed) if arguments.level == "cn_slice" else top_netlist(arguments.seed)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    netlist.write(arguments.output)
    print(f"{arguments.output}: {len(netlist.cells)} cells")


if __name__ == "__main__":
    main()
