#!/usr/bin/env python3
"""Splices a hardened level's timing view from two views of one corner.

usage: splice_view.py DELAYS.lib CHECKS.lib OUT.lib

DELAYS.lib is written without the level's derates: its delay arcs
(clock-to-output, feed-throughs, clock tree paths) take the parent's derates,
as the level's cells do in flat timing. CHECKS.lib is written with the level's
own derates, late on the data and early on the capture clock for setup and
the reverse for hold, so its setup and hold arcs hold the path inside the
level and its capture tree as flat timing derates them. The output is
DELAYS.lib with each pin's check arcs taken from CHECKS.lib; the tables that
those arcs name come along under a prefix.

Exits 1 when the two views differ in pins or in the arcs of a pin, or when a
group can't be parsed.
"""

import re
import sys

CHECK_TYPES = re.compile(r"^(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold|nochange)_")
PREFIX = "check_"


class Group:
    def __init__(self, header, start, open_at):
        self.header = header      # text before '{', stripped
        self.start = start        # index where the header begins
        self.open_at = open_at    # index of '{'
        self.end = None           # index after the closing '}'
        self.children = []

    @property
    def kind(self):
        return re.match(r"\s*(\w+)", self.header).group(1)

    @property
    def argument(self):
        match = re.match(r"\s*\w+\s*\(\s*\"?([^\")]*)\"?\s*\)", self.header)
        return match.group(1) if match else ""


def parse(text):
    """Returns the top-level groups of a Liberty text, with their spans."""
    roots, stack = [], []
    statement_start = 0
    i, n = 0, len(text)
    while i < n:
        c = text[i]
        if c == '"':
            j = i + 1
            while j < n and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            if j >= n:
                raise ValueError(f"unterminated string at {i}")
            i = j + 1
            continue
        if text.startswith("/*", i):
            j = text.find("*/", i + 2)
            if j < 0:
                raise ValueError(f"unterminated comment at {i}")
            i = j + 2
            continue
        if c == "{":
            header_text = text[statement_start:i]
            header_text = re.sub(r"/\*.*?\*/", "", header_text, flags=re.S)
            offset = len(text[statement_start:i]) - len(text[statement_start:i].lstrip())
            group = Group(header_text.strip(), statement_start + offset, i)
            (stack[-1].children if stack else roots).append(group)
            stack.append(group)
            statement_start = i + 1
        elif c == "}":
            if not stack:
                raise ValueError(f"unbalanced '}}' at {i}")
            group = stack.pop()
            group.end = i + 1
            statement_start = i + 1
        elif c == ";":
            statement_start = i + 1
        i += 1
    if stack:
        raise ValueError(f"group '{stack[-1].header}' not closed")
    return roots


def walk(group):
    yield group
    for child in group.children:
        yield from walk(child)


def attribute(text, group, name):
    body = text[group.open_at + 1:group.end - 1]
    match = re.search(r"^\s*" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


def arcs(text, library):
    """Pin name -> list of (key, timing group) for every timing group."""
    pins = {}
    for group in walk(library):
        if group.kind != "pin":
            continue
        name = group.argument
        if name in pins:
            raise ValueError(f"pin {name} twice")
        entries = []
        for child in group.children:
            if child.kind != "timing":
                continue
            timing_type = attribute(text, child, "timing_type") or "combinational"
            related = attribute(text, child, "related_pin") or ""
            condition = attribute(text, child, "sdf_cond") or ""
            entries.append(((related, timing_type, condition), child))
        pins[name] = (group, entries)
    return pins


def main(delays_path, checks_path, out_path):
    delays = open(delays_path).read()
    checks = open(checks_path).read()
    delay_root = parse(delays)
    check_root = parse(checks)
    if len(delay_root) != 1 or len(check_root) != 1:
        raise ValueError("a view must hold one library group")
    delay_pins = arcs(delays, delay_root[0])
    check_pins = arcs(checks, check_root[0])
    if set(delay_pins) != set(check_pins):
        raise ValueError(f"pins differ: {sorted(set(delay_pins) ^ set(check_pins))[:5]}")

    templates = {g.argument: g for g in check_root[0].children if g.kind.endswith("_template")}
    edits = []          # (start, end, replacement) in the delays text
    used = set()
    spliced = 0
    for name, (pin, entries) in delay_pins.items():
        _, check_entries = check_pins[name]
        keys = sorted(key for key, _ in entries)
        check_keys = sorted(key for key, _ in check_entries)
        if keys != check_keys:
            raise ValueError(f"pin {name}: arcs differ ({keys} against {check_keys})")
        by_key = {}
        for key, group in check_entries:
            by_key.setdefault(key, []).append(group)
        for key, group in entries:
            if not CHECK_TYPES.match(key[1]):
                continue
            source = by_key[key].pop(0)
            body = checks[source.start:source.end]

            def rename(match):
                used.add(match.group(2))
                return match.group(1) + PREFIX + match.group(2) + ")"
            body = re.sub(r"(\b\w+\s*\(\s*)(\w+)\)", lambda m: rename(m) if m.group(2) in templates else m.group(0), body)
            edits.append((group.start, group.end, body))
            spliced += 1
    if not spliced:
        raise ValueError("no setup or hold arc found to splice")

    # The check view's tables go in after the delay view's own.
    last_template = max(g.end for g in delay_root[0].children if g.kind.endswith("_template"))
    added = []
    for name in sorted(used, key=lambda s: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", s)]):
        group = templates[name]
        text = checks[group.start:group.end]
        text = re.sub(r"^(\w+\s*\(\s*)" + re.escape(name) + r"\)", lambda m: m.group(1) + PREFIX + name + ")", text)
        added.append("  " + text)
    edits.append((last_template, last_template, "\n" + "\n".join(added)))

    out = []
    position = 0
    for start, end, replacement in sorted(edits):
        if start < position:
            raise ValueError("overlapping edits")
        out.append(delays[position:start])
        out.append(replacement)
        position = end
    out.append(delays[position:])
    text = "".join(out)
    note = ("/* Spliced by flow/splice_view.py: delay arcs written without the level's derates, "
            f"setup and hold arcs ({spliced}) with them. */\n")
    with open(out_path, "w") as handle:
        handle.write(note + text)
    print(f"splice_view: {spliced} check arcs from {checks_path}, {len(used)} tables, into {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    try:
        main(*sys.argv[1:])
    except (ValueError, OSError, KeyError) as error:
        sys.exit(f"splice_view: {error}")
