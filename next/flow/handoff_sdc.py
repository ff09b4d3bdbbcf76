#!/usr/bin/env python3
# =============================================================================
# handoff_sdc.py : standalone constraints of one mode and corner
# =============================================================================

"""Hand-off SDC of one mode and corner, from the project's constraints"""

import argparse
import re
import sys
import textwrap

# Words that would tie the hand-off to the sign-off helper or the flow
FORBIDDEN = ["source ", "at_mean_arrival", "mean_clock_arrival", "$mode", "::env(", "::clock_tree_built"]


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def balanced(text):
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
    return depth == 0


# Items are ("blank",), ("comment", lines) and ("command", text, comment
# lines right above it), so that a dropped command takes its comment along.
def split_script(text):
    items = []
    comment = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if not stripped:
            if comment:
                items.append(("comment", comment))
                comment = []
            items.append(("blank",))
            index += 1
            continue
        if stripped.startswith("#"):
            comment.append(line)
            index += 1
            continue
        command = line
        while not balanced(command) or command.endswith("\\"):
            index += 1
            if index >= len(lines):
                fail(f"unbalanced command: {command.splitlines()[0]}")
            command += "\n" + lines[index]
        items.append(("command", command, comment))
        comment = []
        index += 1
    if comment:
        items.append(("comment", comment))
    return items


def tcl_words(command):
    words = []
    index = 0
    length = len(command)
    while index < length:
        while index < length and command[index] in " \t\n\\":
            index += 1
        if index >= length:
            break
        start = index
        if command[index] == "{":
            depth = 0
            while index < length:
                if command[index] == "{":
                    depth += 1
                elif command[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(("braced", command[start + 1:index]))
            index += 1
            continue
        depth = 0
        while index < length and (depth or command[index] not in " \t\n"):
            if command[index] == "[":
                depth += 1
            elif command[index] == "]":
                depth -= 1
            index += 1
        words.append(("bare", command[start:index]))
    return words


def body_text(body):
    return textwrap.dedent(body.strip("\n"))


def mode_condition(condition, mode):
    match = re.fullmatch(r'\s*\$mode\s+(eq|ne)\s+"(\w+)"\s*', condition)
    if not match:
        fail(f"condition not understood: {condition}")
    operator, value = match.groups()
    return (mode == value) == (operator == "eq")


# The body taken by an if on the mode, or "" where no branch applies
def fold_if(words, mode):
    branches = []
    index = 1
    while index < len(words):
        condition = words[index][1]
        body = words[index + 1][1]
        branches.append((condition, body))
        index += 2
        if index < len(words) and words[index][1] == "elseif":
            index += 1
        elif index < len(words) and words[index][1] == "else":
            branches.append((None, words[index + 1][1]))
            index += 2
    for condition, body in branches:
        if condition is None or mode_condition(condition, mode):
            return body_text(body)
    return ""


def fold_switch(words, mode):
    if len(words) != 3 or words[1][1] != "$mode":
        fail("only a switch on $mode with a braced list is understood")
    pairs = tcl_words(words[2][1])
    for index in range(0, len(pairs), 2):
        pattern, body = pairs[index][1], pairs[index + 1][1]
        if pattern == mode or pattern == "default":
            return body_text(body)
    return ""


# A mode's value of a variable goes into the line that set its default, where
# nothing between reads the variable.
def override(output, command):
    match = re.fullmatch(r"set\s+(\w+)\s+([\w.]+)", command.strip())
    if not match:
        return False
    variable, value = match.groups()
    for index in range(len(output) - 1, -1, -1):
        if output[index][0] != "command":
            continue
        earlier = output[index][1]
        default = re.fullmatch(rf"(set\s+{variable}\s+)[\w.]+", earlier)
        if default:
            output[index] = ("command", default.group(1) + value, output[index][2])
            return True
        if re.search(rf"\$\{{?{variable}\b", earlier):
            return False
    return False


def transform(text, mode, references, drivers=True):
    output = []
    for item in split_script(text):
        if item[0] != "command":
            output.append(item)
            continue
        command, comment = item[1], item[2]
        words = tcl_words(command)
        name = words[0][1]
        first = words[1][1] if len(words) > 1 else ""

        # Mode selection and the sign-off helper
        if name == "set" and first == "mode":
            continue
        if name == "if" and "::env(SIGNOFF_MODE)" in first:
            continue
        if name == "source":
            continue

        # Port drivers, which a timing model would count into every arc
        if name == "set_driving_cell" and not drivers:
            transform.dropped_drivers += 1
            continue

        # Routed block, so the clocks are propagated
        if name == "if" and "::clock_tree_built" in first:
            output += [("comment", comment)] if comment else []
            output += split_script(body_text(words[2][1]))
            continue

        # Branches of the mode
        if (name == "if" and "$mode" in first) or name == "switch":
            body = fold_if(words, mode) if name == "if" else fold_switch(words, mode)
            if not body:
                continue
            output += [("comment", comment)] if comment else []
            for folded in transform(body, mode, references, drivers):
                if not (folded[0] == "command" and not folded[2] and override(output, folded[1])):
                    output.append(folded)
            continue

        # Reference pins
        match = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", command.strip())
        if match:
            variable, clock = match.groups()
            if clock not in references:
                fail(f"no reference pin of {clock}")
            command = f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"
            if not comment and not any(item[0] == "command" and "-reference_pin" in item[1] for item in output):
                comment = ["# Reference pins of this corner"]

        output.append(("command", command, comment))
    return output


# A section that the mode left empty goes with its title.
def drop_empty_sections(text):
    ruler = "# " + "=" * 77
    lines = text.split("\n")
    kept = []
    index = 0
    while index < len(lines):
        if index + 2 < len(lines) and lines[index] == ruler and lines[index + 2] == ruler and index > 2:
            following = index + 3
            while following < len(lines) and lines[following] == "":
                following += 1
            if following == len(lines) or lines[following] == ruler:
                index = following
                continue
        kept.append(lines[index])
        index += 1
    while kept and kept[-1] == "":
        kept.pop()
    return "\n".join(kept) + "\n"


transform.dropped_drivers = 0


def render(items):
    lines = []
    for item in items:
        if item[0] == "blank":
            if lines and lines[-1] != "":
                lines.append("")
        elif item[0] == "comment":
            lines += item[1]
        else:
            lines += item[2]
            lines.append(item[1])
    while lines and lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def read_references(path):
    references = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1]:
                fail(f"{path}: line not understood: {line.strip()}")
            references[fields[0]] = fields[1]
    if not references:
        fail(f"{path} names no reference pin")
    return references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="project constraints")
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--references", required=True, help="clock and reference pin, one a line (TSV)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-drivers", action="store_true", help="leave out set_driving_cell, for the timing models")
    arguments = parser.parse_args()

    with open(arguments.sdc) as handle:
        source = handle.read()
    references = read_references(arguments.references)
    items = transform(source, arguments.mode, references, drivers=not arguments.no_drivers)
    if arguments.no_drivers and not transform.dropped_drivers:
        fail(f"{arguments.sdc} sets no port driver to leave out")
    text = drop_empty_sections(render(items))

    # Banner
    lines = text.split("\n")
    if not (lines[0].startswith("# ===") and lines[2].startswith("# ===")):
        fail(f"{arguments.sdc} has no ruled banner")
    name = arguments.out.rsplit("/", 1)[-1]
    lines[1] = f"# {name} : standalone hand-off constraints"
    if arguments.no_drivers:
        lines[1] = f"# {name} : hand-off constraints without port drivers"
    note = (f"Generated by next/flow/handoff_sdc.py from {arguments.sdc}. The views of one mode differ only "
            "in the reference pins of the port budgets, the clock pins nearest the mean clock arrival "
            "with this corner alone loaded. The Liberty views were written from these constraints "
            "without the port drivers.")
    lines[3:3] = [""] + ["# " + line for line in textwrap.wrap(note, 75)]
    text = "\n".join(lines)

    for word in FORBIDDEN:
        if word in text:
            fail(f"{word.strip()} is left in the hand-off constraints")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"handoff_sdc: {arguments.out}, {arguments.mode} at {arguments.corner}, "
          + ", ".join(f"{clock} at {pin}" for clock, pin in sorted(references.items())))


if __name__ == "__main__":
    main()
