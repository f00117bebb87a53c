import re
import sys

# OpenSTA takes SAIF activity by instance pin, while the flattened gate-level
# run records nets. Each net's record is copied to every cell pin on that
# net, using the connections of the netlist that was simulated.
netlist_path, source, target = sys.argv[1], sys.argv[2], sys.argv[3]

instance_pattern = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
connection_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")


# A net is keyed by its plain name: the netlist escapes names with
# brackets or dots (\u_host.bank[3] ), and the SAIF file escapes the
# brackets of every name, port bits included (db_data\[3\]).
def netlist_key(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression


def saif_key(name):
    return name.replace("\\", "")


# CONNECTIONS
pins_of_net = {}
with open(netlist_path) as reader:
    text = reader.read()
instances = 0
for master, instance, body in instance_pattern.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    instances += 1
    name = instance[1:].strip() if instance.startswith("\\") else instance
    for pin, expression in connection_pattern.findall(body):
        if "'" in expression:
            continue
        expression = expression.strip()
        if not expression.startswith("{"):
            pins_of_net.setdefault(netlist_key(expression), []).append((name, pin))
            continue
        # A bus pin of an SRAM is joined to a list of nets, its top bit first.
        bits = expression[1:-1].split(",")
        for index, bit in enumerate(bits):
            pins_of_net.setdefault(netlist_key(bit), []).append((name, f"{pin}[{len(bits) - 1 - index}]"))
if instances == 0:
    sys.exit(f"ACTIVITY FAIL no cell instances read from {netlist_path}")
port_keys = set()
for direction, low_high, name in re.findall(r"^ (input|output) (\[\d+:\d+\] )?(\S+);", text, re.M):
    if low_high:
        high, low = (int(value) for value in low_high.strip()[1:-1].split(":"))
        port_keys.update(f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1))
    else:
        port_keys.add(name)

# NET RECORDS OF THE DESIGN
# The records sit in the NET group right under the design instance.
header = []
records = {}
depth = 0
design_depth = None
in_nets = False
with open(source) as reader:
    for line in reader:
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            depth += 1
            if design_depth is None and stripped == "(INSTANCE dut":
                design_depth = depth
            continue
        if depth == 0:
            header.append(line)
            continue
        if stripped == "(NET":
            in_nets = True
            continue
        if stripped == ")":
            if in_nets:
                in_nets = False
                if depth == design_depth:
                    break
            else:
                depth -= 1
            continue
        if in_nets and depth == design_depth:
            name, values = stripped[1:-1].split(" ", 1)
            records[saif_key(name)] = (name, values)
if not records:
    sys.exit(f"ACTIVITY FAIL no net records of the design in {source}")

# PIN RECORDS
# OpenSTA's SAIF reader rejects instance names with characters such as $,
# : or / (registers that Yosys named after functions), escaped or not.
# Their pins are left out and count as unannotated.
plain_instance = re.compile(r"^[A-Za-z0-9_.\[\]]+$")
pins_by_instance = {}
skipped_pins = 0
matched_nets = 0
missing = []
for key, pins in pins_of_net.items():
    record = records.get(key)
    if record is None:
        missing.append(key)
        continue
    matched_nets += 1
    for instance, pin in pins:
        if not plain_instance.match(instance):
            skipped_pins += 1
            continue
        pins_by_instance.setdefault(instance, []).append((pin, record[1]))

ports = [(name, values) for key, (name, values) in records.items() if key in port_keys]
with open(target, "w") as writer:
    writer.writelines(header)
    writer.write(" (INSTANCE power_tb\n  (INSTANCE bench\n   (INSTANCE dut\n    (NET\n")
    for name, values in ports:
        writer.write(f"     ({name} {values})\n")
    writer.write("    )\n")
    for instance, pins in pins_by_instance.items():
        writer.write(f"    (INSTANCE {instance}\n     (NET\n")
        for pin, values in pins:
            # Bus pins of the SRAMs match only with escaped brackets.
            pin = pin.replace("[", "\\[").replace("]", "\\]")
            writer.write(f"      ({pin} {values})\n")
        writer.write("     )\n    )\n")
    writer.write("   )\n  )\n )\n)\n")
print(f"activity: {matched_nets} of {len(pins_of_net)} connected nets found in the run, "
      f"{sum(len(pins) for pins in pins_by_instance.values())} pins written, {skipped_pins} left out")
if missing:
    print(f"activity: nets not in the run, for example {', '.join(sorted(missing)[:5])}")
