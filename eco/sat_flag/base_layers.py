"""Base layers of an ECO's GDS against the release's, cell by cell."""
import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal and via layers by the kit's names, in every datatype; all other layers are base layers
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
SHOWN = 5


class CheckError(Exception):
    pass


def layer_names(path):
    """Layer and datatype to name, such as (1, 22) to Activ.filler, from a layer properties file."""
    if not os.path.isfile(path):
        raise CheckError(f"cannot read the layer properties {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name is None or source is None:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            continue
        pair = (int(match.group(1)), int(match.group(2)))
        if names.get(pair, name) != name:
            raise CheckError(f"{path} names {pair[0]}/{pair[1]} both {names[pair]} and {name}")
        names[pair] = name
    if not names:
        raise CheckError(f"no layer found in {path}")
    return names


def shape_key(shape):
    # Boxes, paths and polygons become polygons, so that the same area drawn two ways compares equal
    if shape.is_text():
        return f"text {shape.text_string!r} {shape.text_trans}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    raise CheckError(f"shape of an unexpected kind: {shape}")


def digest(keys):
    hashed = hashlib.sha256()
    for key in keys:
        hashed.update(key.encode())
        hashed.update(b"\n")
    return hashed.hexdigest()


class Side:
    """One GDS file, read and reduced to its base layers."""

    def __init__(self, label, path, names, top_name):
        self.label = label
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)

        # Top cell
        tops = self.layout.top_cells()
        if len(tops) != 1:
            listed = ", ".join(cell.name for cell in tops[:SHOWN])
            raise CheckError(f"{path} has {len(tops)} top cells ({listed}), not one")
        self.top = tops[0]
        if top_name and self.top.name != top_name:
            raise CheckError(f"{path} has the top cell {self.top.name}, not {top_name}")

        # Layers: every one must be in the kit's list
        self.base = {}
        self.unknown = []
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            pair = (info.layer, info.datatype)
            if pair not in names:
                self.unknown.append(pair)
            elif names[pair].split(".")[0] not in METAL_LAYERS:
                self.base[pair] = index

        # Cells below the top that hold base-layer shapes, own or in their children
        tree = set(self.top.called_cells()) | {self.top.cell_index()}
        self.holding = set()
        self.own = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in tree:
                continue
            cell = self.layout.cell(index)
            own = {}
            for pair, layer in self.base.items():
                shapes = cell.shapes(layer)
                if not shapes.is_empty():
                    keys = sorted(shape_key(shape) for shape in shapes.each())
                    own[pair] = (len(keys), digest(keys))
            if own or any(child in self.holding for child in cell.each_child_cell()):
                self.holding.add(index)
                self.own[index] = own

        # Placements of those cells, and the flat shape count of each layer
        self.placed = {}
        self.flat = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in self.holding:
                continue
            groups = self.placements(index)
            self.placed[index] = {name: (len(keys), digest(keys)) for name, keys in groups.items()}
            flat = collections.Counter({pair: count for pair, (count, _) in self.own[index].items()})
            for name, keys in groups.items():
                child = self.layout.cell_by_name(name)
                for pair, count in self.flat[child].items():
                    flat[pair] += count * len(keys)
            self.flat[index] = flat
        self.names = {self.layout.cell(index).name: index for index in self.holding}

    def placements(self, index):
        """Transformations of every placed child that holds base layers, by the child's name."""
        groups = collections.defaultdict(list)
        for instance in self.layout.cell(index).each_inst():
            if instance.cell_index not in self.holding:
                continue
            name = self.layout.cell(instance.cell_index).name

            # Arrays are expanded, so that an array and the same placements made singly compare equal
            for transformation in instance.cell_inst.each_cplx_trans():
                groups[name].append(str(transformation))
        return {name: sorted(keys) for name, keys in groups.items()}

    def shapes(self, index, pair):
        return sorted(shape_key(shape) for shape in self.layout.cell(index).shapes(self.base[pair]).each())


def layer_label(pair, names):
    return f"{names[pair]} {pair[0]}/{pair[1]}"


def differences(release_keys, eco_keys):
    release_count = collections.Counter(release_keys)
    eco_count = collections.Counter(eco_keys)
    return sorted((release_count - eco_count).elements()), sorted((eco_count - release_count).elements())


def in_microns(key, dbu):
    """A polygon or transformation key with its coordinates in um."""
    def scale(match):
        return f"{int(match.group(1)) * dbu:.3f},{int(match.group(2)) * dbu:.3f}"
    return re.sub(r"(-?\d+),(-?\d+)", scale, key)


def report(failures, title, release_only, eco_only, dbu):
    failures.append(f"FAIL {title}: {len(release_only)} only in release, {len(eco_only)} only in ECO")
    for label, keys in (("release", release_only), ("ECO", eco_only)):
        for key in keys[:SHOWN]:
            failures.append(f"     only in {label}: {in_microns(key, dbu)}")
        if len(keys) > SHOWN:
            failures.append(f"     only in {label}: {len(keys) - SHOWN} more")


def compare(release, eco, names):
    failures = []
    dbu = release.layout.dbu
    if abs(release.layout.dbu - eco.layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: release {release.layout.dbu} um, ECO {eco.layout.dbu} um")
    if release.top.name != eco.top.name:
        failures.append(f"FAIL top cell: {release.top.name} in release, {eco.top.name} in ECO")

    for side in (release, eco):
        for pair in side.unknown:
            failures.append(f"FAIL layer {pair[0]}/{pair[1]} in the {side.label} GDS is not in the kit's "
                            f"layer properties")

    # Cells holding base layers, by name
    for label, here, there in (("release", release.names, eco.names), ("ECO", eco.names, release.names)):
        alone = sorted(set(here) - set(there))
        if alone:
            shown = ", ".join(alone[:SHOWN]) + (f" and {len(alone) - SHOWN} more" if len(alone) > SHOWN else "")
            failures.append(f"FAIL cells holding base layers in {label} only: {len(alone)} ({shown})")
    common = sorted(set(release.names) & set(eco.names))

    # Own shapes, layer by layer, and the line for each layer
    layers = sorted(set(release.base) | set(eco.base))
    differing_layers = set()
    for pair in layers:
        for name in common:
            release_index, eco_index = release.names[name], eco.names[name]
            if release.own[release_index].get(pair) == eco.own[eco_index].get(pair):
                continue
            differing_layers.add(pair)
            release_keys = release.shapes(release_index, pair) if pair in release.base else []
            eco_keys = eco.shapes(eco_index, pair) if pair in eco.base else []
            where = "top cell" if release_index == release.top.cell_index() else "cell"
            report(failures, f"{where} {name}, {layer_label(pair, names)}, shapes",
                   *differences(release_keys, eco_keys), dbu)
    lines = []
    for pair in layers:
        release_top = release.own.get(release.top.cell_index(), {}).get(pair, (0, ""))[0]
        eco_top = eco.own.get(eco.top.cell_index(), {}).get(pair, (0, ""))[0]
        release_flat = release.flat.get(release.top.cell_index(), {}).get(pair, 0)
        eco_flat = eco.flat.get(eco.top.cell_index(), {}).get(pair, 0)
        verdict = "cells' own shapes differ" if pair in differing_layers else "cells' own shapes same"
        lines.append(f"layer {layer_label(pair, names)}: top cell {release_top} / {eco_top} shapes, "
                     f"flat {release_flat} / {eco_flat}, {verdict}")

    # Placements in every cell that holds base layers
    placements = [0, 0]
    for name in common:
        release_index, eco_index = release.names[name], eco.names[name]
        placements[0] += sum(count for count, _ in release.placed[release_index].values())
        placements[1] += sum(count for count, _ in eco.placed[eco_index].values())
        if release.placed[release_index] == eco.placed[eco_index]:
            continue
        release_groups = release.placements(release_index)
        eco_groups = eco.placements(eco_index)
        for child in sorted(set(release_groups) | set(eco_groups)):
            release_keys = release_groups.get(child, [])
            eco_keys = eco_groups.get(child, [])
            if release_keys != eco_keys:
                report(failures, f"placements of {child} in {name}", *differences(release_keys, eco_keys), dbu)

    # Nothing compared is no pass
    if not layers:
        failures.append("FAIL no base layer in either GDS")
    if not common:
        failures.append("FAIL no cell with base layers in both GDS files")
    if not any(release.flat.get(release.top.cell_index(), {}).values()):
        failures.append("FAIL the release's top cell holds no base-layer shape at any depth")
    return lines, failures, placements, common


def main():
    parser = argparse.ArgumentParser(description="Compare the base layers of two GDS files.")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", help="name the top cell must have")
    parser.add_argument("release")
    parser.add_argument("eco")
    arguments = parser.parse_args()
    start = time.time()

    for label, path in (("release", arguments.release), ("ECO", arguments.eco)):
        if not os.path.isfile(path):
            raise CheckError(f"cannot read the {label} GDS {path}: no such file")
    names = layer_names(arguments.properties)
    release = Side("release", arguments.release, names, arguments.top)
    eco = Side("ECO", arguments.eco, names, arguments.top)
    lines, failures, placements, common = compare(release, eco, names)

    print(f"release {arguments.release}")
    print(f"ECO     {arguments.eco}")
    for line in lines:
        print(line)
    top_shapes = [sum(count for count, _ in side.own.get(side.top.cell_index(), {}).values())
                  for side in (release, eco)]
    print(f"compared {len(lines)} base layers, {top_shapes[0]} / {top_shapes[1]} top-cell shapes, "
          f"{len(release.names)} / {len(eco.names)} cells holding base layers, "
          f"{placements[0]} / {placements[1]} placements of them, in {time.time() - start:.0f} s")
    if failures:
        for line in failures:
            print(line)
        count = sum(line.startswith("FAIL") for line in failures)
        plural = "s" if count > 1 else ""
        print(f"FAIL base layers: release and ECO differ, {count} failing comparison{plural} above")
        return 1
    print(f"PASS base layers: {len(common)} cells, their placements and the top cell's own shapes equal")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL base layers: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"FAIL base layers: {type(error).__name__}: {error}")
        sys.exit(2)
