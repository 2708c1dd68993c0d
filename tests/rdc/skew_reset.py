#!/usr/bin/env python3
"""Copy an RTL file with the asynchronous clear of some registers, or the
nets on some instance ports, delayed"""

import argparse
import re
import sys

BLOCK_HEAD = re.compile(
    r"always_ff\s*@\s*\(\s*posedge\s+\w+\s+or\s+negedge\s+(\w+)\s*\)\s*begin\b")
WORD = re.compile(r"\b(begin|end)\b")
TOKEN_BEFORE = re.compile(r"(;|\bbegin|\bend|\belse|\)|:)\s*$")


def fail(message):
    sys.exit(f"skew_reset: {message}")


def strip_comments(text):
    # comments blanked to spaces, so that offsets stay valid
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def matching_end(code, start):
    """Offset just past the 'end' that closes the 'begin' at or after start."""
    depth = 0
    for match in WORD.finditer(code, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return match.end()
    fail("unbalanced begin and end")


def find_blocks(code):
    blocks = []
    for head in BLOCK_HEAD.finditer(code):
        reset = head.group(1)
        end = matching_end(code, head.start())
        branch = re.compile(r"if\s*\(\s*!\s*" + re.escape(reset) + r"\s*\)\s*begin\b")
        found = branch.search(code, head.end(), end)
        if not found:
            continue
        branch_end = matching_end(code, found.start())
        cleared = re.findall(r"(?:^|;|\bbegin)\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=",
                             code[found.end():branch_end - 3], flags=re.M)
        blocks.append({"start": head.start(), "end": end, "reset": reset,
                       "cleared": list(dict.fromkeys(cleared))})
    return blocks


def drop_assignments(block, code_block, names):
    """The block's text without the non-blocking assignments to names."""
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) +
                         r")\b\s*(?:\[[^\]]*\]\s*)*<=[^;]*;")
    pieces = []
    position = 0
    count = 0
    for match in pattern.finditer(code_block):
        before = code_block[:match.start()]
        if not TOKEN_BEFORE.search(before):
            continue
        line_start = block.rfind("\n", 0, match.start()) + 1
        line_end = block.find("\n", match.end())
        line_end = len(block) if line_end < 0 else line_end
        whole_line = (block[line_start:match.start()].strip() == ""
                      and block[match.end():line_end].strip() == "")
        safe = re.search(r"(;|\bbegin|\bend)\s*$", before) is not None
        if whole_line and safe:
            pieces.append(block[position:line_start])
            position = line_end + 1
        else:
            # the only statement of an if or else without begin
            pieces.append(block[position:match.start()] + ";")
            position = match.end()
        count += 1
    pieces.append(block[position:])
    return "".join(pieces), count


def find_instance(code, name):
    """Offsets of the statement that instantiates name and of its port list."""
    heads = list(re.finditer(r"(?:\b\w+|\))\s+" + re.escape(name) + r"\s*\(", code))
    if len(heads) != 1:
        return None
    head = heads[0]
    depth = 0
    for position in range(head.end() - 1, len(code)):
        if code[position] == "(":
            depth += 1
        elif code[position] == ")":
            depth -= 1
            if depth == 0:
                break
    else:
        fail(f"unbalanced parentheses in {name}")
    before = list(re.finditer(r";|\bbegin\b|\bend\w*\b", code[:head.start()]))
    statement = before[-1].end() if before else 0
    statement += len(code[statement:]) - len(code[statement:].lstrip())
    return statement, head.end(), position


def delay_ports(text, code, ports, delay, source):
    """Each INSTANCE.PORT connected to NET reads NET_late, a copy of NET
    delayed by delay, declared before the first such instance."""
    edits = []
    first_line = {}
    for port in ports:
        instance, _, pin = port.partition(".")
        if not instance or not pin:
            fail(f"{port} is not INSTANCE.PORT")
        found = find_instance(code, instance)
        if not found:
            fail(f"{source} does not instantiate {instance} exactly once")
        statement, start, end = found
        connections = list(re.finditer(r"\.\s*" + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)",
                                       code[start:end]))
        if len(connections) != 1 or not re.fullmatch(r"\w+", connections[0].group(1)):
            fail(f"{pin} of {instance} is not connected to one net by name")
        connection = connections[0]
        net = connection.group(1)
        late = net + "_late"
        if net not in first_line and re.search(r"\b" + re.escape(late) + r"\b", code):
            fail(f"{late} already exists in {source}")
        edits.append((start + connection.start(1), start + connection.end(1), late))
        line = text.rfind("\n", 0, statement) + 1
        first_line[net] = min(first_line.get(net, line), line)
        print(f"skew_reset: {pin} of {instance} reads {late}, {delay:g} ns after {net}")

    for net, line in first_line.items():
        indent = re.match(r"[ \t]*", text[line:]).group(0)
        late = net + "_late"
        edits.append((line, line, f"{indent}logic {late};\n{indent}assign #{delay:g} {late} = {net};\n\n"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--register", action="append", default=[],
                        help="register whose clear is delayed, repeatable")
    parser.add_argument("--port", action="append", default=[],
                        help="INSTANCE.PORT of an input whose net is delayed, repeatable")
    parser.add_argument("--delay", type=float, required=True, help="delay in ns")
    args = parser.parse_args()
    if args.delay <= 0:
        fail("the delay must be positive")
    if not args.register and not args.port:
        fail("no register or port to delay")

    with open(args.source) as handle:
        text = handle.read()
    code = strip_comments(text)
    blocks = find_blocks(code)

    # group the named registers by the block that clears them
    chosen = {}
    for name in args.register:
        holders = [block for block in blocks if name in block["cleared"]]
        if not holders:
            fail(f"no always_ff block of {args.source} clears {name}")
        if len(holders) > 1:
            fail(f"{name} is cleared in {len(holders)} blocks of {args.source}")
        chosen.setdefault(holders[0]["start"], (holders[0], []))[1].append(name)

    # edit from the end so that earlier offsets stay valid
    declared = set()
    edits = []
    for start in sorted(chosen):
        block, names = chosen[start]
        reset = block["reset"]
        late = reset + "_late"
        if re.search(r"\b" + re.escape(late) + r"\b", code):
            fail(f"{late} already exists in {args.source}")
        body = text[block["start"]:block["end"]]
        body_code = code[block["start"]:block["end"]]
        rename = re.compile(r"\b" + re.escape(reset) + r"\b")
        others = [name for name in block["cleared"] if name not in names]
        if others:
            kept, removed = drop_assignments(body, body_code, names)
            moved, dropped = drop_assignments(body, body_code, others)
            if removed < 2 * len(names) or dropped < len(others):
                fail(f"could not split {', '.join(names)} from {', '.join(others)}")
            moved = rename.sub(late, moved)
            indent = re.search(r"[ \t]*$", text[:block["start"]]).group(0)
            replacement = kept + "\n\n" + indent + moved
        else:
            replacement = rename.sub(late, body)
        if reset not in declared:
            indent = re.search(r"[ \t]*$", text[:block["start"]]).group(0)
            replacement = (f"logic {late};\n{indent}assign #{args.delay:g} {late} = {reset};\n\n"
                           f"{indent}" + replacement)
            declared.add(reset)
        edits.append((block["start"], block["end"], replacement))
        print(f"skew_reset: {', '.join(names)} cleared by {late}, "
              f"{args.delay:g} ns after {reset}"
              + (f" (split from {', '.join(others)})" if others else ""))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    if args.port:
        text = delay_ports(text, strip_comments(text), args.port, args.delay, args.source)
    with open(args.source) as handle:
        if handle.read() == text:
            fail(f"nothing changed in {args.source}")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
