# Layout readers shared by the checks

import glob
import os
import re


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    names = ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")
    return [os.path.join(platform, name) for name in names] + sorted(glob.glob(os.path.join(sram, "*.lef")))


def read_lef_macros(paths):
    """Size and class of every macro, by name."""
    macros = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_lef_sites(paths):
    """Size of every site, by name."""
    sites = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["SITE"] and ";" not in words:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sites[name] = (float(words[1]), float(words[3]))
                    name = None
    return sites


def read_config(path):
    values = {}
    pattern = re.compile(r"^export\s+(\w+)\s*\??=\s*(.*)$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def unescape(name):
    return name.replace("\\", "")


def read_def(path, port_nets=False):
    """Die, rows, components and, when asked, the pads on each port's net.

    Routing is skipped, so that the 80 MB routed DEF reads in seconds.
    """
    design = {"dbu": None, "die": None, "rows": [], "components": {}, "pins": {}, "port_pads": {}}
    section = None
    pin = None
    placement = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    design["dbu"] = float(words[3])
                elif head == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: die area is not a rectangle: {line.strip()}")
                    design["die"] = numbers
                elif head == "ROW":
                    design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]),
                                           int(words[9]), float(words[11])))
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and head == "-":
                match = placement.search(line)
                place = (float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
                design["components"][unescape(words[1])] = (words[2], place)
            elif section == "PINS":
                if head == "-":
                    pin = words[1]
                    design["pins"][pin] = None
                elif pin and head == "+" and len(words) > 1 and words[1] in ("FIXED", "PLACED"):
                    design["pins"][pin] = (float(words[3]), float(words[4]))
            elif section in ("NETS", "SPECIALNETS") and port_nets and head == "-" and "( PIN" in line:
                connections = re.findall(r"\( (\S+) (\S+) \)", line.split("+", 1)[0])
                ports = [name for inst, name in connections if inst == "PIN"]
                for port in ports:
                    design["port_pads"][port] = [(unescape(inst), name) for inst, name in connections if inst != "PIN"]
    if design["dbu"] is None or design["die"] is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return design


def core_box(design, sites):
    """The core as the bounding box of the standard-cell rows, in um."""
    dbu = design["dbu"]
    rows = design["rows"]
    if not rows:
        raise ValueError("the layout has no rows")
    for site, *_ in rows:
        if site not in sites:
            raise ValueError(f"no LEF size for row site {site}")
    x0 = min(row[1] for row in rows) / dbu
    y0 = min(row[2] for row in rows) / dbu
    x1 = max(row[1] / dbu + row[3] * sites[row[0]][0] for row in rows)
    y1 = max(row[2] / dbu + row[4] * sites[row[0]][1] for row in rows)
    return (x0, y0, x1, y1)
