# ==============================================================================
# break_partition_view.py
# Partition timing view with chosen arcs removed or changed
# ==============================================================================

import argparse
import re
import sys


def closing_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces after offset %d" % opening)


# First and last offsets of each timing() group between start and end
def timing_groups(text, start, end):
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text[start:end]):
        first = start + match.start()
        last = closing_brace(text, start + match.end() - 1)
        yield first, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pins", required=True, help="regular expression on the pin name")
    parser.add_argument("--timing-type", required=True)
    change = parser.add_mutually_exclusive_group()
    change.add_argument("--value", type=float,
                        help="set every table value of the arcs instead of removing them")
    change.add_argument("--shift", type=float,
                        help="add this many ns to every table value of the arcs instead of removing them")
    options = parser.parse_args()

    with open(options.source) as source:
        text = source.read()

    pin_pattern = re.compile(options.pins)
    edits = []
    for match in re.finditer(r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{', text):
        if not pin_pattern.search(match.group(1)):
            continue
        body_end = closing_brace(text, match.end() - 1)
        for first, last in timing_groups(text, match.end(), body_end):
            group = text[first:last + 1]
            if not re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(options.timing_type), group):
                continue
            edits.append((first, last + 1, match.group(1)))

    if not edits:
        sys.exit("no %s arc on a pin matching %s" % (options.timing_type, options.pins))

    if options.value is not None:
        def changed(match):
            return "%.5f" % options.value
        action = "set to %.5f" % options.value
    elif options.shift is not None:
        def changed(match):
            return "%.5f" % (float(match.group(0)) + options.shift)
        action = "shifted by %+.5f ns" % options.shift
    else:
        changed = None
        action = "removed"

    # Edits run back to front, so that earlier offsets stay valid
    for first, last, pin in reversed(edits):
        if changed is None:
            replacement = ""
        else:
            replacement = re.sub(r'values\s*\([^)]*\)', lambda table: re.sub(
                r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", changed, table.group(0)), text[first:last])
        text = text[:first] + replacement + text[last:]

    with open(options.target, "w") as target:
        target.write(text)
    pins = sorted({pin for _, _, pin in edits})
    print("%s arcs %s on %d pins: %s" % (options.timing_type, action, len(pins), ", ".join(pins)))


if __name__ == "__main__":
    main()
