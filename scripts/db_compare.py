import hashlib
import os
import sys
from collections import Counter

import odb

EXAMPLES = 5


def fail(message):
    print(f"db_compare: {message}", file=sys.stderr)
    print("DB COMPARE: cannot run")
    sys.exit(2)


def checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# DUMP
# Keys are (kind, name) and values the fields that must match. Database ids are kept apart as order, since
# the same design can be stored with its objects in another order.
def dump(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    block = chip.getBlock()
    content = {}
    order = {}
    for inst in block.getInsts():
        name = inst.getName()
        x, y = inst.getLocation()
        content[("instance", name)] = (inst.getMaster().getName(), f"{x} {y}", inst.getOrient(),
                                       inst.getPlacementStatus())
        order[("instance", name)] = inst.getId()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            content[("pin", f"{name}/{iterm.getMTerm().getName()}")] = (net.getName() if net else "-",)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        content[("port", bterm.getName())] = (net.getName() if net else "-",)
    for net in block.getNets():
        order[("net", net.getName())] = net.getId()
    odb.dbDatabase.destroy(database)
    return content, order


def write(path, content, order):
    lines = ["\t".join([kind, name, *map(str, values)]) for (kind, name), values in content.items()]
    lines += [f"{kind} id\t{name}\t{ident}" for (kind, name), ident in order.items()]
    with open(path, "w") as handle:
        handle.write("\n".join(sorted(lines)) + "\n")


# INPUTS
if len(sys.argv) != 4:
    fail("usage: openroad -python -no_init -no_splash -exit scripts/db_compare.py FIRST.odb SECOND.odb OUT_DIR")
first_path, second_path, out_dir = sys.argv[1:]
for path in (first_path, second_path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
os.makedirs(out_dir, exist_ok=True)

first, first_order = dump(first_path)
second, second_order = dump(second_path)
write(os.path.join(out_dir, "first.txt"), first, first_order)
write(os.path.join(out_dir, "second.txt"), second, second_order)
print(f"first   {first_path}  MD5 {checksum(first_path)}")
print(f"second  {second_path}  MD5 {checksum(second_path)}")
print(f"dumps in {out_dir} (first.txt, second.txt)")

# DIFFERENCES
fields = {"instance": ("master", "location", "orientation", "placement status"), "pin": ("net",),
          "port": ("net",)}
counts = Counter()
examples = {}


def note(kind, text):
    counts[kind] += 1
    if counts[kind] <= EXAMPLES:
        examples.setdefault(kind, []).append(text)


for key in sorted(first.keys() | second.keys()):
    kind, name = key
    if key not in second:
        note(f"{kind} only in first", name)
    elif key not in first:
        note(f"{kind} only in second", name)
    else:
        for field, old, new in zip(fields[kind], first[key], second[key]):
            if old != new:
                note(f"{kind} {field}", f"{name}: {old} against {new}")

reordered = [key for key in sorted(first_order.keys() & second_order.keys()) if first_order[key] != second_order[key]]

# RESULT
for kind in ("instance", "pin", "port"):
    print(f"{kind}s: {sum(1 for key in first if key[0] == kind)} in first, "
          f"{sum(1 for key in second if key[0] == kind)} in second")
for kind, count in sorted(counts.items()):
    print(f"difference {kind}: {count}")
    for text in examples[kind]:
        print(f"  {text}")
for kind in ("instance", "net"):
    moved = [name for key_kind, name in reordered if key_kind == kind]
    print(f"order: {len(moved)} {kind}s with another database id")
    for name in moved[:EXAMPLES]:
        print(f"  {name}: {first_order[(kind, name)]} against {second_order[(kind, name)]}")
if counts:
    print(f"DB COMPARE: {sum(counts.values())} differences")
    sys.exit(1)
print("DB COMPARE: same instances, masters, locations, orientations, placement status and connections")
