#!/usr/bin/env python3
# ============================================================================
# liberty_text.py : the Liberty that OpenSTA's write_timing_model writes
# ============================================================================
# A line-based reader of the one-statement-a-line Liberty that
# write_timing_model writes, shared by scripts/anchor_model.py and
# scripts/model_check.py. A line that is none of a group's head, a group's
# end, a simple or a complex attribute, or blank stops the reader: no line is
# skipped unread.

import re

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{\s*$')
END = re.compile(r'^\s*\}\s*;?\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line           # index of the head line
        self.attributes = {}       # simple attributes: name -> value
        self.complex = {}          # complex attributes: name -> (args, line index)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse(path):
    """Returns (lines, root group) of a Liberty file."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    stack = []
    root = None
    for index, line in enumerate(lines):
        if not line.strip():
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), unquote(match.group(2)), index)
            if stack:
                stack[-1].groups.append(group)
            elif root is None:
                root = group
            else:
                raise LibertyError(f"{path}:{index + 1}: a second library group")
            stack.append(group)
            continue
        if END.match(line):
            if not stack:
                raise LibertyError(f"{path}:{index + 1}: a group's end outside any group")
            stack.pop()
            continue
        if not stack:
            raise LibertyError(f"{path}:{index + 1}: a statement outside the library group: {line.strip()}")
        match = COMPLEX.match(line)
        if match:
            stack[-1].complex[match.group(1)] = (match.group(2), index)
            continue
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = unquote(match.group(2))
            continue
        raise LibertyError(f"{path}:{index + 1}: unparsed line: {line.strip()}")
    if stack or root is None:
        raise LibertyError(f"{path}: the library group does not end")
    return lines, root


def numbers(args):
    """Numbers of an index_1 or values attribute of one row."""
    text = args.strip()
    if not (text.startswith('"') and text.endswith('"')) or text.count('"') != 2:
        raise LibertyError(f"not a single-row table: {args}")
    try:
        return [float(value) for value in text[1:-1].split(",")]
    except ValueError as error:
        raise LibertyError(f"not a list of numbers: {args}") from error


def pins(cell):
    """Every pin group of a cell, also those inside bus groups: {name: group}."""
    found = {}
    for group in cell.groups:
        if group.kind == "pin":
            found[group.name] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                found[pin.name] = pin
    return found


def only_cell(root, path):
    cells = root.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cell groups, expected 1")
    return cells[0]


def table_at(group, load, templates):
    """A one-index table of an arc (cell_rise, rise_constraint, ...) at a
    load, interpolated linearly as OpenSTA does inside the index range and
    extrapolated from the end segments outside it; a scalar table's value."""
    if "values" not in group.complex:
        raise LibertyError(f"{group.kind} at line {group.line + 1} has no values")
    values = numbers(group.complex["values"][0])
    if "index_1" in group.complex:
        index = numbers(group.complex["index_1"][0])
    elif group.name in templates:
        index = templates[group.name]
    elif len(values) == 1:
        return values[0]
    else:
        raise LibertyError(f"{group.kind} at line {group.line + 1}: no index for {len(values)} values")
    if len(index) != len(values):
        raise LibertyError(f"{group.kind} at line {group.line + 1}: {len(index)} index points, {len(values)} values")
    if len(values) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def templates(root):
    """index_1 of each lu_table_template: {name: [numbers]}."""
    found = {}
    for group in root.find("lu_table_template"):
        if "index_1" in group.complex:
            found[group.name] = numbers(group.complex["index_1"][0])
    return found
