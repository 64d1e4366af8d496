#!/usr/bin/env python3
import re
import sys


def lef_pins(lef_path, macro):
    text = open(lef_path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S).group(1)
    pins = {}
    for name, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        width = pins.get(base, ("", 0))[1]
        pins[base] = (direction.group(1).lower(), max(width, (index or 0) + 1))
    return pins


def unhook(netlist, out_path, top, master, pin):
    text = open(netlist).read()
    start = re.search(r"module\s+%s\s*\(" % top, text).start()
    end = text.index("endmodule", start)
    module = text[start:end]
    count = 0
    pattern = r"(\n\s*%s\s+(?:#\((?:[^()]|\([^()]*\))*\)\s*)?\\?\S+\s*\()(.*?)(\);)" % re.escape(master)
    def open_pin(found):
        nonlocal count
        body, hits = re.subn(r"\.%s\s*\(((?:[^()]|\([^()]*\))*)\)" % re.escape(pin), ".%s()" % pin, found.group(2))
        count += hits
        return found.group(1) + body + found.group(3)
    module = re.sub(pattern, open_pin, module, flags=re.S)
    if count == 0:
        sys.exit("no pin %s on %s in %s" % (pin, master, netlist))
    open(out_path, "w").write(text[:start] + module + text[end:])
    print("unhooked %s/%s: %d instances" % (master, pin, count))


# Commands:
#   macro NETLIST OUT TOP INSTANCE LEF MASTER PREFIX  outputs become inputs
#     and inputs outputs, named PREFIX<pin>, widths and directions from the LEF
#   unhook NETLIST OUT TOP MASTER PIN  the pin is left open on every instance
def main():
    if sys.argv[1] == "unhook":
        unhook(*sys.argv[2:7])
        return
    netlist, out_path, top, instance, lef_path, macro, prefix = sys.argv[2:9]
    pins = lef_pins(lef_path, macro)
    text = open(netlist).read()
    start = re.search(r"module\s+%s\s*\(" % top, text).start()
    end = text.index("endmodule", start)
    module = text[start:end]

    found = re.search(r"\n\s*%s\s+\\?%s\s*\((.*?)\);\n" % (macro, re.escape(instance)), module, re.S)
    if not found:
        sys.exit("no instance %s of %s in %s" % (instance, macro, netlist))
    connections = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", found.group(1)):
        # An escaped name ends at white space, so a space follows each.
        connections[pin] = expression.strip() + " "
    if set(connections) - set(pins):
        sys.exit("pins not in the LEF: %s" % sorted(set(connections) - set(pins)))

    ports, declarations, assigns = [], [], []
    for pin, expression in sorted(connections.items()):
        if not expression.strip():
            continue
        direction, width = pins[pin]
        port = prefix + pin
        ports.append(port)
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        if direction == "output":
            declarations.append("  input %s%s;" % (vector, port))
            assigns.append("  assign %s = %s ;" % (expression, port))
        else:
            declarations.append("  output %s%s;" % (vector, port))
            assigns.append("  assign %s = %s ;" % (port, expression))

    module = module.replace(found.group(0), "\n", 1)
    header_end = module.index(");")
    module = module[:header_end] + ", " + ", ".join(ports) + module[header_end:]
    body_at = module.index(";", header_end) + 1
    module = module[:body_at] + "\n" + "\n".join(declarations) + module[body_at:]
    module = module + "\n".join(assigns) + "\n"
    open(out_path, "w").write(text[:start] + module + text[end:])
    print("cut %s: %d ports" % (instance, len(ports)))


if __name__ == "__main__":
    main()
