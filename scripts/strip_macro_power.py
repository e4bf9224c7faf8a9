#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_macro_power.py -- macro Liberty copies without power groups
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

MACROS = ["fakeram7_256x34", "fakeram7_64x21", "fakeram_256x128", "fakeregfile_64x64", "fakeram_32x46"]
POWER_GROUPS = {"internal_power", "leakage_power", "power_lut_template"}
POWER_ATTRIBUTES = {"cell_leakage_power"}
DEFAULT_LEAKAGE = {"default_cell_leakage_power", "default_leakage_power_density"}


class LibertyError(Exception):
    pass


class Node:
    def __init__(self, kind, name, value, start):
        self.kind = kind
        self.name = name
        self.value = value
        self.start = start
        self.end = start
        self.children = []


# ============================================================================
# Reader
# ============================================================================

class Reader:
    def __init__(self, text, source):
        self.text = text
        self.source = source
        self.at = 0

    def fail(self, words):
        line = self.text.count("\n", 0, self.at) + 1
        raise LibertyError(f"{self.source}:{line}: {words}")

    def skip_blank(self):
        while self.at < len(self.text):
            if self.text.startswith("/*", self.at):
                end = self.text.find("*/", self.at + 2)
                if end < 0:
                    self.fail("comment is not closed")
                self.at = end + 2
            elif self.text.startswith("\\\n", self.at) or self.text[self.at].isspace():
                self.at += 1
            else:
                return

    def skip_inline(self):
        while self.at < len(self.text) and self.text[self.at] in " \t":
            self.at += 1

    def until(self, stops):
        start, quoted = self.at, False
        while self.at < len(self.text):
            char = self.text[self.at]
            if char == '"':
                quoted = not quoted
            elif char == "\\" and quoted:
                self.at += 1
            elif char in stops and not quoted:
                return self.text[start:self.at]
            self.at += 1
        self.fail(f"end of file where one of {stops!r} was expected")

    def statements(self, closing):
        found = []
        while True:
            self.skip_blank()
            if self.at >= len(self.text):
                if closing:
                    self.fail("group is not closed")
                return found
            if self.text[self.at] == "}":
                if not closing:
                    self.fail("unexpected '}'")
                self.at += 1
                return found
            found.append(self.statement())

    def statement(self):
        start = self.at
        match = re.compile(r"[A-Za-z_][\w.!-]*").match(self.text, self.at)
        if not match:
            self.fail(f"unexpected text {self.text[self.at:self.at + 20]!r}")
        name = match.group()
        self.at = match.end()
        self.skip_inline()
        if self.at < len(self.text) and self.text[self.at] == ":":
            self.at += 1
            node = Node("attribute", name, self.until(";\n}").strip(), start)
            if self.text[self.at] == ";":
                self.at += 1
            node.end = self.at
            return node
        if self.at >= len(self.text) or self.text[self.at] != "(":
            self.fail(f"'{name}' is followed by neither ':' nor '('")
        self.at += 1
        value = self.until(")")
        self.at += 1
        self.skip_blank()
        if self.at < len(self.text) and self.text[self.at] == "{":
            self.at += 1
            node = Node("group", name, value, start)
            node.children = self.statements(closing=True)
        else:
            node = Node("complex", name, value, start)
            self.skip_inline()
            if self.at < len(self.text) and self.text[self.at] == ";":
                self.at += 1
        node.end = self.at
        return node


def parse(text, source):
    return Reader(text, source).statements(closing=False)


def walk(nodes):
    for node in nodes:
        yield node
        yield from walk(node.children)


def is_power(node):
    return node.kind == "group" and node.name in POWER_GROUPS or node.kind == "attribute" and node.name in POWER_ATTRIBUTES


def statements_kept(nodes, depth=0):
    """Every statement outside the power groups, in order, with its depth and its value in compact form."""
    for node in nodes:
        if not is_power(node):
            yield (depth, node.kind, node.name, re.sub(r"\\\n|\s+", "", node.value)), node
            yield from statements_kept(node.children, depth + 1)


# ============================================================================
# Strip and check
# ============================================================================

def strip(text, source):
    spans = []
    for node in walk(parse(text, source)):
        if is_power(node):
            start = text.rfind("\n", 0, node.start) + 1
            start = start if not text[start:node.start].strip() else node.start
            end = node.end
            tail = re.compile(r"[ \t]*\n").match(text, end)
            end = tail.end() if tail else end
            spans.append((start, end))
    kept, last = [], 0
    for start, end in sorted(spans):
        if start < last:
            continue
        kept.append(text[last:start])
        last = end
    kept.append(text[last:])
    return "".join(kept)


def problems(original_text, stripped_text, original, stripped):
    found = []
    original_tree = parse(original_text, original)
    stripped_tree = parse(stripped_text, stripped)
    for node in walk(stripped_tree):
        line = stripped_text.count("\n", 0, node.start) + 1
        if is_power(node):
            found.append(f"{stripped}:{line}: power {node.kind} {node.name} is left")
        elif node.name in DEFAULT_LEAKAGE and node.kind == "attribute" and float(node.value.strip('"')) != 0:
            found.append(f"{stripped}:{line}: {node.name} of {node.value} adds leakage to every cell")
    if not found:
        before, after = list(statements_kept(original_tree)), list(statements_kept(stripped_tree))
        first = next((index for index, (one, other) in enumerate(zip(before, after)) if one[0] != other[0]), None)
        if first is None and len(before) != len(after):
            first = min(len(before), len(after))
        if first is not None:
            line = stripped_text.count("\n", 0, after[first][1].start) + 1 if first < len(after) else "end"
            found.append(f"{stripped}:{line}: differs from {original} in more than its power groups")
    return found


def kit_lib(name):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise LibertyError("FLOW_HOME is not set, so the kit's macro views can't be found")
    path = Path(home) / "platforms" / "asap7" / "lib" / "NLDM" / f"{name}.lib"
    if not path.is_file():
        raise LibertyError(f"{path} does not exist")
    return path


def make_copies(sources, folder):
    folder.mkdir(parents=True, exist_ok=True)
    failed = []
    for source in sources:
        text = source.read_text()
        target = folder / source.name
        target.write_text(strip(text, str(source)))
        found = problems(text, target.read_text(), str(source), str(target))
        failed += found
        removed = sum(is_power(node) for node in walk(parse(text, str(source))))
        print(f"{target}: {removed} power groups removed" if not found else f"{target}: FAILED")
    return failed


# ============================================================================
# Self test
# ============================================================================

def selftest():
    source = kit_lib("fakeram_32x46")
    text = source.read_text()
    outcomes = []
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        failed = make_copies([source], folder)
        outcomes.append(("clean copy passes", not failed, failed))

        stripped = (folder / source.name).read_text()
        group = next(node for node in walk(parse(text, str(source))) if node.kind == "group" and node.name == "internal_power")
        anchor = stripped.index("pin(clk)")
        anchor = stripped.index("\n", anchor) + 1
        bad = folder / "group_put_back.lib"
        bad.write_text(stripped[:anchor] + "        " + text[group.start:group.end] + "\n" + stripped[anchor:])
        found = problems(text, bad.read_text(), str(source), str(bad))
        outcomes.append(("internal_power put back fails", any("internal_power is left" in line for line in found), found))

        bad = folder / "leakage_put_back.lib"
        bad.write_text(stripped.replace("interface_timing : true;", "interface_timing : true;\n    cell_leakage_power : 128.900;", 1))
        found = problems(text, bad.read_text(), str(source), str(bad))
        outcomes.append(("cell_leakage_power put back fails", any("cell_leakage_power is left" in line for line in found), found))

        bad = folder / "timing_changed.lib"
        bad.write_text(stripped.replace('"0.218, 0.218"', '"0.118, 0.218"', 1))
        found = problems(text, bad.read_text(), str(source), str(bad))
        outcomes.append(("changed clock-to-output fails", any("more than its power groups" in line for line in found), found))

    for words, passed, found in outcomes:
        print(f"{'PASS' if passed else 'FAIL'}: {words}")
        for line in found:
            print(f"    {line}")
    failures = sum(not passed for _, passed, _ in outcomes)
    print(f"{len(outcomes) - failures} passed, {failures} failed")
    return 1 if failures else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write copies of macro Liberty views without power groups, and check them.")
    parser.add_argument("libs", nargs="*", type=Path, help="Liberty files (default: the kit's views of the design's macros)")
    parser.add_argument("--out", type=Path, default=Path("build/views"), help="folder for the copies (default: build/views)")
    parser.add_argument("--check", nargs=2, type=Path, metavar=("ORIGINAL", "COPY"), help="check an existing copy against its original")
    parser.add_argument("--selftest", action="store_true", help="show that the check fails on damaged copies")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return selftest()
        if arguments.check:
            original, copy = arguments.check
            failed = problems(original.read_text(), copy.read_text(), str(original), str(copy))
        else:
            failed = make_copies(arguments.libs or [kit_lib(name) for name in MACROS], arguments.out)
    except (LibertyError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for line in failed:
        print(f"error: {line}", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
