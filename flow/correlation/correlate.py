import collections
import csv
import random
import re
import statistics
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def plain(name):
    return name.replace("\\", "")


# ROUTED NETS
def read_def_nets(path):
    units = 1000.0
    nets = {}
    inside = False
    current = None
    with open(path) as file:
        for line in file:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = plain(text.split()[1])
                current = {"name": name, "pins": [], "use": "SIGNAL", "runs": [], "vias": 0,
                           "length": collections.Counter()}
                nets[name] = current
                text = text[2 + len(text.split()[1]) + 1:]
            if current is None:
                continue
            parse_net_text(current, text)
            if text.endswith(";"):
                finish_net(current, units)
                current = None
    return nets


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse_net_text(net, text):
    if "ROUTED" not in text and "NEW" not in text and "+" not in text and text.startswith("("):
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            net["pins"].append((plain(inst), pin))
        return
    if "+ USE" in text:
        net["use"] = text.split("+ USE")[1].split()[0]
    head = text.split("+ USE")[0]
    if head.startswith("("):
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            net["pins"].append((plain(inst), pin))
    match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)", text)
    if not match:
        return
    layer, rest = match.group(1), match.group(2)
    if "RECT" in rest or "VIRTUAL" in rest:
        return
    points = []
    x = y = None
    for px, py in POINT.findall(rest):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    if re.search(r"\)\s*[A-Za-z_]\S*\s*;?\s*$", rest):
        net["vias"] += 1
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        net["runs"].append((layer, x0, y0, x1, y1))


def finish_net(net, units):
    # Straight runs: segments of one layer on one line that touch are joined.
    lines = collections.defaultdict(list)
    for layer, x0, y0, x1, y1 in net["runs"]:
        if x0 == x1 and y0 != y1:
            lines[(layer, "v", x0)].append((min(y0, y1), max(y0, y1)))
        elif y0 == y1 and x0 != x1:
            lines[(layer, "h", y0)].append((min(x0, x1), max(x0, x1)))
        net["length"][layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    longest, longest_layer = 0.0, ""
    for (layer, _, _), spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:] + [(None, None)]:
            if low is not None and low <= end:
                end = max(end, high)
                continue
            if (end - start) / units > longest:
                longest, longest_layer = (end - start) / units, layer
            if low is not None:
                start, end = low, high
    net["longest"] = longest
    net["longest_layer"] = longest_layer
    del net["runs"]


def write_nets(def_path, out_path):
    nets = read_def_nets(def_path)
    with open(out_path, "w", newline="") as file:
        out = csv.writer(file, delimiter="\t")
        out.writerow(["net", "use", "pins", "clock_pins", "ports", "length_um", "layer", "longest_um",
                      "longest_layer", "vias"] + [f"{layer}_um" for layer in LAYERS])
        for net in nets.values():
            total = sum(net["length"].values())
            if not total:
                continue
            layer = max(net["length"], key=net["length"].get)
            clock_pins = sum(1 for inst, pin in net["pins"] if pin == "CLK")
            ports = sum(1 for inst, pin in net["pins"] if inst == "PIN")
            out.writerow([net["name"], net["use"], len(net["pins"]), clock_pins, ports, f"{total:.2f}", layer,
                          f"{net['longest']:.2f}", net["longest_layer"], net["vias"]]
                         + [f"{net['length'][layer]:.2f}" for layer in LAYERS])


# CLASSES
def classify(row, level):
    length = float(row["length_um"])
    longest = float(row["longest_um"])
    if row["use"] == "CLOCK":
        return "clock leaf" if int(row["clock_pins"]) > 0 and int(row["pins"]) > 2 else "clock trunk"
    if level == "qrx_top":
        if longest >= 100 and row["longest_layer"] in ("M6", "M7"):
            return "long single segment"
        if float(row["M7_um"]) + float(row["M6_um"]) >= 0.5 * length and length >= 20:
            return "channel crossing"
    if length >= 50:
        return "long"
    if length >= 10:
        return "medium"
    return "short"


def write_sample(nets_path, level, out_path, per_group=20, seed=1):
    rows = list(csv.DictReader(open(nets_path), delimiter="\t"))
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(classify(row, level), row["layer"])].append(row)
    picked = []
    draw = random.Random(seed)
    for key in sorted(groups):
        members = groups[key]
        members.sort(key=lambda row: row["net"])
        # The top's long wires are the point of the comparison, so more of them are drawn.
        count = 2 * per_group if key[0] in ("long single segment", "channel crossing") else per_group
        picked += draw.sample(members, min(count, len(members)))
    with open(out_path, "w", newline="") as file:
        out = csv.writer(file, delimiter="\t")
        out.writerow(["net", "class", "layer", "length_um", "longest_um", "longest_layer", "pins"])
        for row in picked:
            out.writerow([row["net"], classify(row, level), row["layer"], row["length_um"], row["longest_um"],
                          row["longest_layer"], row["pins"]])
    counts = collections.Counter(classify(row, level) for row in picked)
    print(f"SAMPLE {len(picked)} nets of {len(rows)}: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))


# SPEF
def read_spef(path, wanted=None, keep_nodes=False):
    """Total R, ground C and coupling C (pF, ohm) of each net, by plain name."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip():
                    index, name = line.split(None, 1)
                    names[index] = plain(name.strip())
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, ident, total = line.split()[:3]
                name = names.get(ident, plain(ident))
                if wanted is not None and name not in wanted:
                    net = None
                    continue
                net = {"total_c": float(total), "ground_c": 0.0, "coupling_c": 0.0, "r": 0.0,
                       "caps": [], "res": [], "conn": []}
                nets[name] = net
                continue
            if net is None:
                continue
            text = line.strip()
            if text.startswith("*CAP"):
                section = "cap"
            elif text.startswith("*RES"):
                section = "res"
            elif text.startswith("*CONN"):
                section = "conn"
            elif text.startswith("*END"):
                net = None
                section = None
            elif text and not text.startswith("*D_NET"):
                fields = text.split()
                if section == "cap":
                    if len(fields) == 3:
                        net["ground_c"] += float(fields[2])
                        if keep_nodes:
                            net["caps"].append((fields[1], None, float(fields[2])))
                    elif len(fields) >= 4:
                        net["coupling_c"] += float(fields[3])
                        if keep_nodes:
                            net["caps"].append((fields[1], fields[2], float(fields[3])))
                elif section == "res" and len(fields) >= 4:
                    net["r"] += float(fields[3])
                    if keep_nodes:
                        net["res"].append((fields[1], fields[2], float(fields[3])))
                elif section == "conn" and keep_nodes:
                    net["conn"].append(fields)
    if keep_nodes:
        for net in nets.values():
            for group in ("caps", "res", "conn"):
                net[group] = [[expand(field, names) for field in item] if isinstance(item, (list, tuple))
                              else item for item in net[group]]
    return nets


def expand(field, names):
    if isinstance(field, str) and field.startswith("*"):
        head, _, tail = field.partition(":")
        return names.get(head, head) + (":" + tail if tail else "")
    return field


def read_delays(path, wanted, arrivals=None, stages=None):
    """Worst wire delay (ps) of each load of the wanted nets. The loads'
    latest arrivals go to arrivals, and the driving cell's delay plus the
    wire's to stages, if given."""
    delays = collections.defaultdict(dict)
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            net = plain(row["net"])
            if net not in wanted:
                continue
            load = plain(row["load"])
            values = [float(value) for value in (row["rise_ps"], row["fall_ps"]) if value not in ("-", "")]
            if values:
                delays[net][load] = max(values)
            if arrivals is not None and row.get("arrival_ps") not in (None, "", "-1"):
                arrivals[(net, load)] = float(row["arrival_ps"])
            if stages is not None and values and row.get("cell_ps") not in (None, "", "-"):
                stages[(net, load)] = float(row["cell_ps"]) + max(values)
    return delays


# TABLE
def ratio_stats(values):
    if not values:
        return "-", "-"
    mean = statistics.fmean(values)
    worst = max(values, key=lambda value: abs(value - 1.0))
    return f"{mean:.3f}", f"{worst:.3f}"


def write_table(sample_path, reference, others, least_delay=1.0):
    sample = list(csv.DictReader(open(sample_path), delimiter="\t"))
    wanted = {row["net"] for row in sample}
    ref_name, ref_delays, ref_spef = reference
    ref_arrivals, ref_stages = {}, {}
    ref_d = read_delays(ref_delays, wanted, ref_arrivals, ref_stages)
    ref_s = read_spef(ref_spef, wanted)
    for name, delay_path, spef_path in others:
        arrivals, stages = {}, {}
        delays = read_delays(delay_path, wanted, arrivals, stages)
        spef = read_spef(spef_path, wanted)
        per_class = collections.defaultdict(lambda: {"d": [], "r": [], "c": [], "nets": 0, "ref_d": [], "a": [],
                                                     "s": []})
        detail = []
        for row in sample:
            net = row["net"]
            if net not in ref_s or net not in spef:
                continue
            group = per_class[(row["class"], row["layer"])]
            every = per_class[(row["class"], "all")]
            whole = per_class[("all", "all")]
            worst_ref, worst_new = 0.0, 0.0
            for load, value in ref_d.get(net, {}).items():
                mine = delays.get(net, {}).get(load)
                if mine is None or value < least_delay:
                    continue
                late = arrivals.get((net, load), -1) - ref_arrivals.get((net, load), -1)
                for target in (group, every, whole):
                    target["d"].append(mine / value)
                    target["ref_d"].append(value)
                    if (net, load) in arrivals and (net, load) in ref_arrivals:
                        target["a"].append(late)
                    if stages.get((net, load)) and ref_stages.get((net, load)):
                        target["s"].append(stages[(net, load)] / ref_stages[(net, load)])
                worst_ref, worst_new = max(worst_ref, value), max(worst_new, mine)
            r_ratio = spef[net]["r"] / ref_s[net]["r"] if ref_s[net]["r"] else None
            c_ref = ref_s[net]["ground_c"] + ref_s[net]["coupling_c"]
            c_new = spef[net]["ground_c"] + spef[net]["coupling_c"]
            for target in (group, every, whole):
                target["nets"] += 1
                if r_ratio is not None:
                    target["r"].append(r_ratio)
                if c_ref:
                    target["c"].append(c_new / c_ref)
            detail.append((net, row["class"], row["layer"], worst_ref, worst_new, ref_s[net]["r"], spef[net]["r"],
                           c_ref * 1000, c_new * 1000, ref_s[net]["coupling_c"] * 1000, spef[net]["coupling_c"] * 1000))
        print(f"TABLE {name} against {ref_name}: ratio {name}/{ref_name}, mean and worst "
              f"(loads with {ref_name} wire delay of {least_delay} ps or more)")
        print(f"{'class':22s} {'layer':5s} {'nets':>5s} {'loads':>6s} {'ref ps':>7s} "
              f"{'delay':>13s} {'R':>13s} {'C':>13s} {'stage':>13s} {'arrival ps':>13s}")
        for key in sorted(per_class, key=lambda key: (key[0] == "all", key[0], key[1] == "all", key[1])):
            group = per_class[key]
            mean_ref = f"{statistics.fmean(group['ref_d']):.1f}" if group["ref_d"] else "-"
            late = (f"{statistics.fmean(group['a']):+.1f} {max(group['a'], key=abs):+.1f}" if group["a"] else "- -")
            print(f"{key[0]:22s} {key[1]:5s} {group['nets']:5d} {len(group['d']):6d} {mean_ref:>7s} "
                  f"{' '.join(ratio_stats(group['d'])):>13s} {' '.join(ratio_stats(group['r'])):>13s} "
                  f"{' '.join(ratio_stats(group['c'])):>13s} {' '.join(ratio_stats(group['s'])):>13s} {late:>13s}")
        detail.sort(key=lambda item: -item[3])
        print(f"LONGEST {name}: net, class, layer, worst load delay ps ({ref_name}, {name}), "
              f"R ohm, C fF, coupling fF")
        for item in detail[:15]:
            print("  %s  %s %s  %.1f %.1f  %.0f %.0f  %.2f %.2f  %.2f %.2f" % item)


def print_net(spef_path, names):
    nets = read_spef(spef_path, set(names), keep_nodes=True)
    for name in names:
        net = nets.get(name)
        if net is None:
            print(f"{name}: not in {spef_path}")
            continue
        print(f"NET {name} total {net['total_c'] * 1000:.3f} fF, ground {net['ground_c'] * 1000:.3f}, "
              f"coupling {net['coupling_c'] * 1000:.3f}, R {net['r']:.1f} ohm")
        distance, elmore = rc_tree(net)
        print(f"  centroid of ground C {cap_centroid(net, distance, False):.3f}, of coupling C "
              f"{cap_centroid(net, distance, True):.3f} (share of the farthest node's R)")
        for load, delay in sorted(elmore.items()):
            print(f"  elmore {load} {delay if delay is None else round(delay, 2)} ps")
        for item in net["conn"]:
            print("  conn", *item)
        for item in net["res"]:
            print("  res", *item)
        for item in net["caps"]:
            print("  cap", *item)


def rc_tree(net):
    """Resistance from the driver to each node, and Elmore delay (ps) to each
    load with couplings grounded."""
    driver = next((item[1] for item in net["conn"] if len(item) > 2 and item[2] == "O"), None)
    if driver is None:
        driver = next((item[1] for item in net["conn"] if item[0] == "*P" and item[2] == "I"), None)
    links = collections.defaultdict(list)
    for a, b, r in net["res"]:
        links[a].append((b, r))
        links[b].append((a, r))
    distance = {driver: 0.0}
    parent = {driver: None}
    order = [driver]
    for node in order:
        for other, r in links[node]:
            if other not in distance:
                distance[other] = distance[node] + r
                parent[other] = node
                order.append(other)
    node_c = collections.Counter()
    for a, b, c in net["caps"]:
        node_c[own_node(a, b, distance)] += c
    below = collections.Counter()
    for node in reversed(order):
        below[node] += node_c[node]
        if parent[node] is not None:
            below[parent[node]] += below[node]
    resistance = {}
    for node in order:
        for other, r in links[node]:
            if parent.get(other) == node:
                resistance[other] = r
    elmore = {driver: 0.0}
    for node in order[1:]:
        elmore[node] = elmore[parent[node]] + resistance[node] * below[node] * 1e-12 * 1e12
    loads = [item[1] for item in net["conn"] if item[1] != driver]
    return distance, {load: elmore.get(load) for load in loads}


def own_node(a, b, distance):
    # A coupling may name the other net's node first.
    return a if a in distance or b is None else b


def cap_centroid(net, distance, coupling):
    total = weighted = 0.0
    far = max(distance.values()) or 1.0
    for a, b, c in net["caps"]:
        node = own_node(a, b, distance)
        if (b is not None) != coupling or node not in distance:
            continue
        total += c
        weighted += c * distance[node] / far
    return weighted / total if total else float("nan")


# FIT
def fit_scales(scales_text, levels):
    """Next factors of the platform's extraction_scales from one run at each
    level (FOLDER,SIGNOFF_SPEF,FLOW_SPEF): resistance by the delay-weighted
    ratio of the sample's wire delays, grouped by each net's main layer, and
    capacitance by the capacitance of nets that run mostly on one layer."""
    scales = {}
    words = scales_text.replace("{", " ").replace("}", " ").split()
    for index in range(0, len(words), 3):
        scales[words[index]] = [float(words[index + 1]), float(words[index + 2])]
    flow_delay = collections.Counter()
    ref_delay = collections.Counter()
    flow_c = collections.Counter()
    ref_c = collections.Counter()
    for folder, ref_spef, flow_spef in levels:
        sample = {row["net"]: row for row in csv.DictReader(open(f"{folder}/sample.tsv"), delimiter="\t")}
        ref = read_delays(f"{folder}/delays_signoff.tsv", set(sample))
        mine = read_delays(f"{folder}/delays_{flow_spef.rsplit('/', 1)[-1][:-5]}.tsv", set(sample))
        for net, loads in ref.items():
            for load, value in loads.items():
                if value >= 1.0 and load in mine.get(net, {}):
                    flow_delay[sample[net]["layer"]] += mine[net][load]
                    ref_delay[sample[net]["layer"]] += value
        single = {}
        for row in csv.DictReader(open(f"{folder}/nets.tsv"), delimiter="\t"):
            length = float(row["length_um"])
            if row["use"] == "SIGNAL" and length >= 10 and float(row[row["layer"] + "_um"]) >= 0.8 * length:
                single[row["net"]] = row["layer"]
        ref_nets = read_spef(ref_spef, set(single))
        flow_nets = read_spef(flow_spef, set(single))
        for net, layer in single.items():
            if net in ref_nets and net in flow_nets:
                ref_c[layer] += ref_nets[net]["ground_c"] + ref_nets[net]["coupling_c"]
                flow_c[layer] += flow_nets[net]["ground_c"] + flow_nets[net]["coupling_c"]
    print("FIT layer: resistance, capacitance (delay ratio, capacitance ratio)")
    for layer in sorted(scales):
        resistance, capacitance = scales[layer]
        delay_ratio = flow_delay[layer] / ref_delay[layer] if ref_delay[layer] else 1.0
        c_ratio = flow_c[layer] / ref_c[layer] if ref_c[layer] else 1.0
        print(f"    {layer} {{{resistance / delay_ratio:.3g} {capacitance / c_ratio:.3g}}}"
              f"    ({delay_ratio:.3f}, {c_ratio:.3f})")


def parse_source(text):
    name, _, files = text.partition("=")
    delays, spef = files.split(",")
    return name, delays, spef


USAGE = """correlate.py COMMAND, from the project's root

nets DEF OUT            routed length by layer and longest straight run of every net
sample NETS LEVEL OUT   nets drawn by class and layer
table SAMPLE REF A...   ratios of wire delay, total R and total C to the reference
                        (each A and REF is NAME=DELAYS.tsv,FILE.spef)
fit SCALES LEVEL...     next extraction factors from SCALES, as the platform file
                        gives them, and one run a level (FOLDER,SIGNOFF.spef,FLOW.spef,
                        whose delays are FOLDER/delays_signoff.tsv and delays_FLOW.tsv)
net SPEF NAME...        one net's nodes, resistors and capacitors in reading order
"""


def main(argv):
    if len(argv) < 2:
        sys.exit(USAGE)
    command = argv[1]
    if command == "nets":
        write_nets(argv[2], argv[3])
    elif command == "sample":
        write_sample(argv[2], argv[3], argv[4])
    elif command == "table":
        write_table(argv[2], parse_source(argv[3]), [parse_source(text) for text in argv[4:]])
    elif command == "fit":
        fit_scales(argv[2], [text.split(",") for text in argv[3:]])
    elif command == "net":
        print_net(argv[2], argv[3:])
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main(sys.argv)
