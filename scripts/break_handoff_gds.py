# ==============================================================================
# break_handoff_gds.py
# GDS copy with one cell defined twice
# ==============================================================================

import argparse
import sys

import gds_stream


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--how", required=True, choices=["structure", "shapes"],
                        help="a second structure of that name, or its elements twice in one structure")
    options = parser.parse_args()

    data = gds_stream.read(options.source)
    found = [structure for structure in gds_stream.structures(data) if structure.name == options.cell]
    if len(found) != 1:
        sys.exit(f"{options.source} defines {options.cell} {len(found)} times")
    structure = found[0]

    if options.how == "structure":
        end = gds_stream.endlib_offset(data)
        broken = data[:end] + data[structure.start:structure.end] + data[end:]
    else:
        # Elements run from the record after STRNAME to ENDSTR
        first = None
        for offset, kind, payload in gds_stream.records(data, structure.start, structure.end):
            if kind == gds_stream.STRNAME:
                first = offset + 4 + len(payload)
            elif kind == gds_stream.ENDSTR:
                last = offset
        broken = data[:last] + data[first:last] + data[last:]

    with open(options.target, "wb") as target:
        target.write(broken)
    copy = "a second structure" if options.how == "structure" else "its elements twice"
    print(f"{options.target}: {options.cell} with {copy}")


if __name__ == "__main__":
    main()
