"""Netlists, parasitics and cell models for the own checks"""

import json
import os
import pathlib
import re
import subprocess
import sys

LEVELS = ("tss_partition", "riesa_tss")
PARTITION = "tss_partition"
PARTITION_COUNT = 4
BUILD = pathlib.Path(os.environ.get("BUILD", "build"))
CHECKS = BUILD / "checks"
# A speed grade's configurations carry its suffix, such as _1ghz
GRADE_SUFFIX = os.environ.get("GRADE_SUFFIX", "")
# A revision's configurations add their own suffix, such as _eco1
SIGNOFF_SUFFIX = os.environ.get("SIGNOFF_SUFFIX", GRADE_SUFFIX)
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR",
                                       pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
OPENROAD = os.environ.get("OPENROAD", "openroad").split()
SIM_RUN = os.environ.get("GATESIM_RUN", "tools/gatesim.sh")
SRAMS = ("fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64")
FLAVOURS = ("R", "L", "SL")


class CheckError(Exception):
    """A check that can't run, which counts as a failure"""


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def newer(target, sources):
    """Whether target exists and is at least as new as every source"""
    target = pathlib.Path(target)
    if not target.exists():
        return False
    stamp = target.stat().st_mtime
    return all(pathlib.Path(source).stat().st_mtime <= stamp for source in sources)


def layout_def(level, stage):
    """DEF of a placed or routed level"""
    path = BUILD / level / ("place/4_detail_place.def" if stage == "placed" else f"final/{level}.def")
    if not path.exists():
        raise CheckError(f"no {stage} layout of {level}: {path} is missing")
    return path


def signoff_folder(level):
    """Folder of a level's last sign-off run of this grade"""
    return pathlib.Path("build/signoff") / f"{level}{SIGNOFF_SUFFIX}"


def constraints(level, mode):
    """A mode's constraints of a level in this grade"""
    path = pathlib.Path("constraints") / f"{level}{GRADE_SUFFIX}" / f"{mode}.sdc"
    if not path.exists():
        raise CheckError(f"no constraints {path}")
    return path


def partition_views():
    """Abstract and slow Liberty of the partition that the top is laid out against: the routed
    partition's once it exists, else the placed one's"""
    final = BUILD / PARTITION / "final"
    if (final / f"{PARTITION}.lef").exists():
        return final / f"{PARTITION}.lef", final / f"{PARTITION}_slow.lib"
    place = BUILD / PARTITION / "place"
    return place / f"{PARTITION}.lef", place / f"{PARTITION}.lib"


def write_views(level, stage, spef=False):
    """Netlist, and estimated parasitics if asked, written from the level's DEF by the open tools"""
    source = layout_def(level, stage)
    folder = CHECKS / "views"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{level}.{stage}.v"
    estimate = folder / f"{level}.{stage}.spef"
    wanted = [netlist, estimate] if spef else [netlist]
    script = pathlib.Path(__file__).with_name("def_views.tcl")
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), DEF=str(source), NETLIST_OUT=str(netlist),
                       SPEF_OUT=str(estimate) if spef else "")
    inputs = [source, script]
    if level != PARTITION:
        lef, lib = partition_views()
        if not lef.exists():
            raise CheckError(f"the partition abstract {lef} is missing")
        environment["PARTITION_LEF"] = str(lef)
        environment["PARTITION_LIB"] = str(lib) if lib.exists() else ""
        inputs.append(lef)
    if all(newer(path, inputs) for path in wanted):
        return netlist, (estimate if spef else None)
    log = folder / f"{level}.{stage}.log"
    say("views", f"writing the {stage} netlist of {level}{' and its estimated parasitics' if spef else ''} from {source}")
    status = subprocess.run([*OPENROAD, "-no_init", "-no_splash", "-exit", "-log", str(log),
                             str(script)], env=environment, stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT).returncode
    if status != 0 or not all(path.exists() for path in wanted):
        raise CheckError(f"writing views of {level} failed, see {log}")
    return netlist, (estimate if spef else None)


def netlist(level, stage):
    """Gate-level netlist of a level at a stage: synth, placed or routed"""
    if stage == "synth":
        path = BUILD / level / "synth" / f"{level}.v"
        if not path.exists():
            raise CheckError(f"no synthesized netlist of {level}: {path} is missing")
        return path
    return write_views(level, stage)[0]


def latest_stage(level):
    """Latest stage of a level that has a layout, else synth"""
    if (BUILD / level / "final" / f"{level}.def").exists():
        return "routed"
    if (BUILD / level / "place" / "4_detail_place.def").exists():
        return "placed"
    return "synth"


def cell_models():
    """Run-time copy of the kit's cell models in every threshold flavour

    The kit ships its models for RVT alone, and the other flavours have the
    same function, so each module is copied under the other suffixes. Taps,
    fill and decap get empty modules from the same folder.

    Flop and latch outputs get 10 ps of delay. The runs take no timing, so
    without it a register behind a clock buffer or a clock gate could see
    the new output of a register ahead of it at the same clock edge.
    """
    folder = PLATFORM / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    if len(sources) < 6:
        raise CheckError(f"the kit's cell models are missing from {folder}")
    target = CHECKS / "cells" / "asap7_cells.v"
    if newer(target, sources):
        return target
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(target, "w") as out:
        out.write("// Generated by scripts/gate_views.py from the kit's cell models; do not edit\n")
        for flavour in FLAVOURS:
            for source in sources:
                text = source.read_text(errors="replace")
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
                out.write(text)
                out.write("\n")
    return target


def sram_models():
    return [pathlib.Path("rtl/macros") / f"{name}.sv" for name in SRAMS]


def module_text(path, module):
    """Body of one module in a netlist"""
    text = pathlib.Path(path).read_text(errors="replace")
    found = re.search(rf"^module\s+{module}\b.*?^endmodule", text, re.M | re.S)
    if not found:
        raise CheckError(f"{path} holds no module {module}")
    return found.group(0)


def instance_masters(path, module):
    """(master, instance name) of every instance in a module of a netlist"""
    body = module_text(path, module)
    return re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)


def scan_cell_count(path, module):
    return sum(1 for master, _ in instance_masters(path, module) if master.startswith("SDF"))


def load_edit(path):
    """A bad input made from a good one: {"target", "pattern", "replacement", "count"}

    The target is a level, whose netlist is edited, or a source file. A count
    of 0 replaces every match.
    """
    if not path:
        return None
    edit = json.loads(pathlib.Path(path).read_text())
    edit["name"] = pathlib.Path(path).stem
    return edit


def apply_edit(edit, target, source, folder):
    """Copy of source with the edit applied when it names target, else source itself"""
    if not edit or edit["target"] != target:
        return pathlib.Path(source)
    text = pathlib.Path(source).read_text(errors="replace")
    edited, count = re.subn(edit["pattern"], edit["replacement"], text, count=edit.get("count", 1))
    if count == 0:
        raise CheckError(f"the edit {edit['name']} matches nothing in {source}")
    copy = pathlib.Path(folder) / f"{edit['name']}.{pathlib.Path(source).name}"
    copy.write_text(edited)
    say("edit", f"{edit['name']}: {count} changes in a copy of {source}")
    return copy


def simulate(tag, top, files, log, options=(), plusargs=()):
    """Run the simulator on a file list and return its exit status and log text"""
    file_list = pathlib.Path(log).with_suffix(".f")
    file_list.write_text("".join(f"{name}\n" for name in files))
    command = [SIM_RUN, top, str(file_list), *options, *plusargs]
    say(tag, f"simulating, log in {log}")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return status, pathlib.Path(log).read_text(errors="replace")


def finish(tag, failures):
    """Print the verdict and leave with its status"""
    if failures:
        for failure in failures:
            say(tag, f"FAIL: {failure}")
        say(tag, f"FAILED ({len(failures)} failures)")
        sys.exit(1)
    say(tag, "PASSED")
    sys.exit(0)
