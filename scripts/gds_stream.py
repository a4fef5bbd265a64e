# ==============================================================================
# gds_stream.py
# Record-level reading of GDSII stream files
# ==============================================================================

import collections
import struct

# ------------------------------------------------------------------------------
# Record types
# ------------------------------------------------------------------------------

HEADER    = 0x00
ENDLIB    = 0x04
BGNSTR    = 0x05
STRNAME   = 0x06
ENDSTR    = 0x07
BOUNDARY  = 0x08
PATH      = 0x09
SREF      = 0x0A
AREF      = 0x0B
TEXT      = 0x0C
LAYER     = 0x0D
DATATYPE  = 0x0E
WIDTH     = 0x0F
XY        = 0x10
ENDEL     = 0x11
SNAME     = 0x12
COLROW    = 0x13
NODE      = 0x15
TEXTTYPE  = 0x16
STRING    = 0x19
STRANS    = 0x1A
MAG       = 0x1B
ANGLE     = 0x1C
PATHTYPE  = 0x21
NODETYPE  = 0x2A
PROPATTR  = 0x2B
PROPVALUE = 0x2C
BOX       = 0x2D
BOXTYPE   = 0x2E

ELEMENTS = {BOUNDARY: "boundary", PATH: "path", SREF: "sref", AREF: "aref",
            TEXT: "text", NODE: "node", BOX: "box"}


class StreamError(Exception):
    pass


Structure = collections.namedtuple("Structure", "name start end")


def records(data, start=0, end=None):
    """Yields offset, type and payload of each record up to ENDLIB."""
    end = len(data) if end is None else end
    offset = start
    while offset < end:
        if offset + 4 > end:
            raise StreamError(f"record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2:
            raise StreamError(f"record of length {length} at byte {offset}")
        if offset + length > end:
            raise StreamError(f"record at byte {offset} runs past byte {end}")
        yield offset, kind, data[offset + 4:offset + length]
        if kind == ENDLIB:
            return
        offset += length
    if end == len(data):
        raise StreamError("no ENDLIB record")


def text(payload):
    return payload.rstrip(b"\0").decode("ascii", "replace")


def structures(data):
    """Every structure in file order, duplicates included, with its byte range."""
    found = []
    name = None
    start = None
    for offset, kind, payload in records(data):
        if kind == BGNSTR:
            if start is not None:
                raise StreamError(f"BGNSTR at byte {offset} inside structure {name}")
            start, name = offset, None
        elif kind == STRNAME and start is not None and name is None:
            name = text(payload)
        elif kind == ENDSTR:
            if start is None or name is None:
                raise StreamError(f"ENDSTR at byte {offset} outside a named structure")
            length = struct.unpack_from(">H", data, offset)[0]
            found.append(Structure(name, start, offset + length))
            start = None
    if start is not None:
        raise StreamError(f"structure {name} has no ENDSTR")
    return found


def endlib_offset(data):
    for offset, kind, _ in records(data):
        if kind == ENDLIB:
            return offset
    raise StreamError("no ENDLIB record")


# ------------------------------------------------------------------------------
# Elements
# ------------------------------------------------------------------------------

def points(payload):
    values = struct.unpack(f">{len(payload) // 4}i", payload)
    return list(zip(values[0::2], values[1::2]))


def outline(vertices):
    """A closed outline written from its least vertex in one winding."""
    if len(vertices) > 1 and vertices[0] == vertices[-1]:
        vertices = vertices[:-1]
    if not vertices:
        return ()
    forms = []
    for cycle in (vertices, vertices[::-1]):
        least = min(range(len(cycle)), key=lambda index: cycle[index])
        forms.append(tuple(cycle[least:] + cycle[:least]))
    return min(forms)


def elements(data, structure):
    """The structure's elements as a multiset of drawn content.

    Properties are left out. Outlines are compared from their least vertex in
    one winding, since a writer may start a boundary anywhere.
    """
    found = collections.Counter()
    element = None
    for _, kind, payload in records(data, structure.start, structure.end):
        if kind in ELEMENTS:
            element = {"kind": ELEMENTS[kind]}
        elif element is None or kind in (PROPATTR, PROPVALUE):
            continue
        elif kind == XY:
            element["xy"] = points(payload)
        elif kind in (SNAME, STRING):
            element[kind] = text(payload)
        elif kind == ENDEL:
            xy = element.pop("xy", [])
            if element["kind"] in ("boundary", "box"):
                xy = outline(xy)
            else:
                xy = tuple(xy)
            found[(tuple(sorted(element.items(), key=lambda item: str(item[0]))), xy)] += 1
            element = None
        else:
            element[kind] = payload
    return found


def read(path):
    with open(path, "rb") as handle:
        return handle.read()
