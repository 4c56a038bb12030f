# Pin edits in a written netlist, for the sta_* faults

import re


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


# Find one instance's text span, from its name to the closing ");".
def instance_span(text, name):
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(escaped(name)) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", text[start:end])
    if not found:
        raise SystemExit(f"{name} has no connected pin {pin}")
    return found.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    written = net + " " if net.startswith("\\") else net
    body, count = re.subn(r"\." + pin + r"\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)",
                          lambda _: f".{pin}({written})", text[start:end])
    if count != 1:
        raise SystemExit(f"{name} has {count} connections of pin {pin}")
    return text[:start] + body + text[end:]


# Read the chains of a chain report, in shift order.
def chain_listing(path):
    chains = {}
    current = None
    for line in open(path):
        header = re.match(r"^chain (\d+):", line)
        if header:
            current = chains.setdefault(int(header.group(1)), [])
            continue
        entry = re.match(r"^\s+\d+\s+-?[\d.]+\s+-?[\d.]+\s+(\S+)\s*$", line)
        if entry and current is not None:
            current.append(entry.group(1).replace("\\", ""))
    if len(chains) < 2:
        raise SystemExit(f"{path} lists {len(chains)} chains")
    return chains
