import re
import sys

# Half the default wire width of each ASAP7 routing layer, in DEF units (1 nm).
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16, "M8": 20, "M9": 20}


# ZERO-EXTENSION PATH ENDS
# The detailed router ends some wires with a short last segment whose end point has extension 0, such as
# "VIA23 ( 80940 * ) ( 80937 * 0 )" on M2. OpenDB draws each segment with its own extensions, so the wire
# ends half a width beyond the point before (80931); KLayout extends only the path's last point, by 0, and
# the streamed GDS ends at 80937 (20 such ends in r7, each reported by sign-off's GDS comparison). Where the
# last segment is shorter than half the wire width, the last point is moved to where OpenDB ends the wire.
def patch(text, half):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    out = []
    position = 0
    moved = 0
    # A routing statement runs from "ROUTED" or "NEW" to the next "NEW", "+" or ";".
    for match in re.finditer(r"(?:\+ ROUTED|NEW) (M\d)\b(.*?)(?=\bNEW\b|\+|;)", body, re.S):
        layer = match.group(1)
        points = []
        for token in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|\b(VIA\w*|via\w*)\b", match.group(2)):
            if token.group(4):
                points.append(("via", token.group(4), token.start(), token.end()))
            else:
                points.append(("point", token.groups()[:3], token.start(), token.end()))
        # Track the layer and coordinates along the statement.
        x = y = None
        current = layer
        last_point = None
        last_layer = None
        for kind, value, token_start, token_end in points:
            if kind == "via":
                number = re.match(r"(?i)via(\d)", value)
                if number:
                    lower = int(number.group(1))
                    current = f"M{lower + 1}" if current == f"M{lower}" else f"M{lower}"
                last_point = None
                continue
            text_x, text_y, extension = value
            new_x = x if text_x == "*" else int(text_x)
            new_y = y if text_y == "*" else int(text_y)
            if extension == "0" and last_point is not None and last_layer == current:
                previous_x, previous_y = last_point
                width = half.get(current, 0)
                if new_y == previous_y and 0 < abs(new_x - previous_x) < width:
                    target = previous_x + (width if new_x > previous_x else -width)
                    absolute = match.start(2) + start + token_start
                    out.append((absolute, match.start(2) + start + token_end, f"( {target} * 0 )"))
                    new_x = target
                    moved += 1
                elif new_x == previous_x and 0 < abs(new_y - previous_y) < width:
                    target = previous_y + (width if new_y > previous_y else -width)
                    absolute = match.start(2) + start + token_start
                    out.append((absolute, match.start(2) + start + token_end, f"( * {target} 0 )"))
                    new_y = target
                    moved += 1
            x, y = new_x, new_y
            last_point = (x, y)
            last_layer = current
    pieces = []
    for begin, finish, replacement in out:
        pieces.append(text[position:begin])
        pieces.append(replacement)
        position = finish
    pieces.append(text[position:])
    return "".join(pieces), moved


def main():
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()
    result, moved = patch(text, HALF_WIDTH)
    with open(path, "w") as stream:
        stream.write(result)
    print(f"def_path_ends: moved {moved} zero-extension path ends in {path}")


if __name__ == "__main__":
    main()
