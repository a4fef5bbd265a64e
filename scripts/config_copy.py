# ==============================================================================
# config_copy.py
# Sign-off configuration copy with changed settings
# ==============================================================================

import argparse
import os
import re
import sys
import tomllib

HEADER  = re.compile(r"^\s*\[(\[)?\s*([^\]]+?)\s*\]\]?\s*(#.*)?$")
SETTING = re.compile(r"^\s*(?:(\w+)\.)?(\w+)\s*=\s*(.+?)\s*$")


class CopyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------

# Line ranges of the top level and of each plain table, as {name: (start, end)}
# with the top level under "". A table of an array of tables counts under its
# name, so that a setting never lands inside one.
def regions(lines):
    found  = {}
    name   = ""
    start  = 0
    for index, line in enumerate(lines):
        match = HEADER.match(line)
        if not match:
            continue
        found.setdefault(name, (start, index))
        name  = ("[[" if match.group(1) else "") + match.group(2)
        start = index + 1
    found.setdefault(name, (start, len(lines)))
    return found


# A new key goes above the comments and blank lines that open the next table
def insert_at(lines, end):
    while end > 0 and (not lines[end - 1].strip() or lines[end - 1].lstrip().startswith("#")):
        end -= 1
    return end


def apply(text, table, key, value):
    lines = text.split("\n")
    line  = f"{key} = {value}"
    found = regions(lines)
    label = f"{table}.{key}" if table else key

    if table and table not in found:
        if f"[[{table}" in found:
            raise CopyError(f"{table} is an array of tables")
        tail = "" if text.endswith("\n") else "\n"
        return text + f"{tail}\n[{table}]\n{line}\n", f"{label} = {value} (added with its table)"

    start, end = found[table]
    pattern    = re.compile(rf"^\s*{re.escape(key)}\s*=\s*(.*?)\s*(#.*)?$")
    for index in range(start, end):
        match = pattern.match(lines[index])
        if not match:
            continue
        try:
            old = tomllib.loads(f"value = {match.group(1)}")["value"]
        except tomllib.TOMLDecodeError:
            raise CopyError(f"{label} spans lines or holds no plain value")
        if old == tomllib.loads(f"value = {value}")["value"]:
            raise CopyError(f"{label} is already {value}, so the copy would change nothing")
        lines[index] = line
        return "\n".join(lines), f"{label} = {value} (was {match.group(1)})"

    lines.insert(insert_at(lines, end) if end > start else start, line)
    return "\n".join(lines), f"{label} = {value} (added)"


def lookup(config, table, key):
    return (config.get(table, {}) if table else config).get(key)


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Copy a sign-off configuration with changed settings")
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--set", action="append", required=True, metavar="[TABLE.]KEY=VALUE",
                    help="a setting of the top level or of a plain table, VALUE in TOML")
arguments = parser.parse_args()

try:
    with open(arguments.source) as handle:
        text = handle.read()
    settings = []
    for entry in arguments.set:
        match = SETTING.match(entry)
        if not match:
            raise CopyError(f"setting {entry} is not [TABLE.]KEY=VALUE")
        table, key, value = match.group(1) or "", match.group(2), match.group(3)
        try:
            wanted = tomllib.loads(f"value = {value}")["value"]
        except tomllib.TOMLDecodeError:
            raise CopyError(f"value {value} of {entry} is no TOML value")
        text, change = apply(text, table, key, value)
        settings.append((table, key, wanted, change))

    try:
        config = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise CopyError(f"the edited copy is no TOML: {error}")
    for table, key, wanted, _ in settings:
        if lookup(config, table, key) != wanted:
            raise CopyError(f"the edited copy reads {table or 'top level'} {key} as {lookup(config, table, key)!r}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.copy)), exist_ok=True)
    with open(arguments.copy, "w") as handle:
        handle.write(text)
except (CopyError, OSError) as error:
    print(f"FAIL config_copy {arguments.source}: {error}")
    sys.exit(1)

print(f"config_copy {arguments.copy} from {arguments.source}: " + ", ".join(change for *_, change in settings))
