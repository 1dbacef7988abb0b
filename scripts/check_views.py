#!/usr/bin/env python3
"""Read the hand-off views of both levels back, each in a fresh session of the timer or the layout tool."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
LEVELS = ("txc_bank", "txc_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
MACROS = {"txc_bank": ["fakeram7_64x28", "fakeram_256x128"], "txc_top": ["fakeram_256x64", "fakeregfile_128x64"]}
BANKS = [f"u_bank{index}" for index in range(4)]
LIBRARY_GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                  ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]
SESSION_SECONDS = 1800

# Each SPEF and Liberty corner is read once with the functional constraints,
# and the shift constraints once at SS. The slack printed in each session is
# the one that its constraints budget for at that corner.
TIMER_SESSIONS = [("func", "SS", "max"), ("func", "TT", None), ("func", "FF", "min"), ("shift", "SS", "max")]

# Cells with a layout and no timing, which the netlist carries for the rows
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {shown(path)}")
    return path


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def kit_libraries(corner, level):
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    files = [os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{suffix}")
             for vt in ("RVT", "LVT", "SLVT") for group, date, suffix in LIBRARY_GROUPS]
    files += [os.path.join(folder, f"{macro}.lib") for macro in MACROS[level]]
    return [need(path) for path in files]


# Timer sessions
def timer_script(level, mode, corner, check, layouts, sdc, build):
    folder = os.path.join(layouts, level)
    spef = need(os.path.join(folder, f"{level}.{corner}.spef"))
    netlist = need(os.path.join(folder, "final.v"))
    slack = ""
    if check:
        name = {"max": "setup", "min": "hold"}[check]
        slack = f"""\
with_output_to_variable text [list report_worst_slack -{check} -digits 1]
puts "VIEWS worst {name} slack [lindex $text end] ps"
"""
    # The kit's own Liberty warns at some arcs; only what follows is judged
    bank = ""
    if level == "txc_top":
        bank = f"read_liberty {need(os.path.join(layouts, 'txc_bank', f'txc_bank.{corner}.lib'))}\n"
    script = f"""\
foreach file {tcl_list(kit_libraries(corner, level))} {{ read_liberty $file }}
puts "VIEWS read liberty"
{bank}read_verilog {netlist}
link_design {level}
puts "VIEWS linked [llength [get_cells *]] cells, [llength [get_ports *]] ports"

read_spef {spef}
puts "VIEWS spef read"
set unannotated 0
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
foreach line [lrange [split $annotation \\n] 1 end] {{
    set name [string trim $line]
    if {{$name eq "" || [string match "Found*" $name]}} continue
    set pin [sta::find_pin $name]
    if {{$pin eq "NULL" || $pin eq ""}} {{ incr unannotated; continue }}
    foreach vertex [$pin vertices] {{
        set edges [$vertex out_edge_iterator]
        while {{[$edges has_next]}} {{
            if {{[[$edges next] role] eq "wire"}} {{ incr unannotated; break }}
        }}
        $edges finish
    }}
}}
puts "VIEWS unannotated $unannotated"
puts "VIEWS nets [llength [get_nets *]]"

puts "VIEWS sdc begin"
if {{[catch {{read_sdc {sdc}}} message]}} {{ puts "VIEWS sdc error $message" }}
puts "VIEWS sdc end"
puts "VIEWS constraints read, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
{slack}puts "VIEWS done"
"""
    path = os.path.join(build, f"{level}.{mode}.{corner}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    return path


def judge_timer(lines, label):
    """Problems and notes of one timer session's log."""
    problems, notes = [], []
    black_boxes = [re.search(r"module (\S+) not found", line).group(1)
                   for line in lines if re.search(r"module \S+ not found", line)]
    missing = sorted({name for name in black_boxes if not PHYSICAL.match(name)})
    if missing:
        problems.append(f"{label}: no Liberty cell for {', '.join(missing[:5])}")
    if not any(line.startswith("VIEWS linked") for line in lines):
        problems.append(f"{label}: the netlist did not link")
    views_start = next((index for index, line in enumerate(lines) if line == "VIEWS read liberty"), None)
    sdc_start = next((index for index, line in enumerate(lines) if line == "VIEWS sdc begin"), None)
    sdc_end = next((index for index, line in enumerate(lines) if line == "VIEWS sdc end"), None)
    if views_start is not None and sdc_start is not None:
        faults = [line for line in lines[views_start:sdc_start]
                  if re.match(r"^(Warning|Error)", line) and " 198: " not in line]
        if faults:
            problems.append(f"{label}: {len(faults)} messages reading the views, first: {faults[0]}")
    unannotated = [line.split()[2] for line in lines if line.startswith("VIEWS unannotated ")]
    if unannotated != ["0"]:
        problems.append(f"{label}: loaded nets without parasitics: {unannotated[0] if unannotated else '?'}")
    if sdc_start is None or sdc_end is None:
        problems.append(f"{label}: the constraints were not read to their end")
    else:
        # An unmatched name is only a warning to the timer, and a fault here
        faults = [line for line in lines[sdc_start + 1:sdc_end] if not line.startswith("VIEWS sdc end")]
        unmatched = [line for line in faults if "not found" in line]
        if unmatched:
            problems.append(f"{label}: {len(unmatched)} names in the constraints match nothing, "
                            f"first: {unmatched[0]}")
        others = [line for line in faults if line not in unmatched]
        if others:
            problems.append(f"{label}: {len(others)} messages reading the constraints, first: {others[0]}")
    if not any(line == "VIEWS done" for line in lines):
        problems.append(f"{label}: the session did not reach its end")
    for line in lines:
        if line.startswith(("VIEWS linked", "VIEWS constraints", "VIEWS worst")):
            notes.append(line[len("VIEWS "):])
        elif line.startswith("VIEWS nets ") and unannotated == ["0"]:
            notes.append(f"SPEF on {line.split()[2]} nets, every loaded net annotated")
    return problems, notes


# Layout tool sessions
def abstract_script(build):
    """The bank's LEF and Liberty as the top's flow reads them, linked under the top's netlist."""
    path = os.path.join(build, "bank_abstract.tcl")
    with open(path, "w") as handle:
        handle.write(f"""\
source flow/common.tcl
source flow/txc_top/setup.tcl
if {{[info exists bank_views]}} {{
    set blocks [list $bank_views]
}}
read_lefs $macros $blocks
read_libs $macros $blocks {tcl_list(CORNERS)}
puts "VIEWS read"
read_verilog $build_dir/final.v
link_design $design
puts "VIEWS linked"
{describe_tcl("txc_bank")}
foreach bank {tcl_list(BANKS)} {{
    set cell [get_cells $bank]
    puts "VIEWS instance $bank [get_property $cell ref_name] [expr {{[get_property $cell liberty_cell] ne ""}}]"
}}
puts "VIEWS done"
""")
    return path


def top_abstract_script(build, layouts):
    """The top's own LEF and Liberty, as an integrator reads them."""
    folder = os.path.join(layouts, "txc_top")
    lef = need(os.path.join(folder, "txc_top.lef"))
    libs = [need(os.path.join(folder, f"txc_top.{corner}.lib")) for corner in CORNERS]
    path = os.path.join(build, "top_abstract.tcl")
    with open(path, "w") as handle:
        handle.write(f"""\
read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef
read_lef {lef}
define_corners {" ".join(CORNERS)}
foreach corner {tcl_list(CORNERS)} file {tcl_list(libs)} {{ read_liberty -corner $corner $file }}
puts "VIEWS read"
{describe_tcl("txc_top")}
puts "VIEWS done"
""")
    return path


def describe_tcl(cell):
    """Tcl that prints a block's LEF outline and pins, and its Liberty pins at each corner."""
    return f"""\
set master [[ord::get_db] findMaster {cell}]
if {{$master eq "NULL"}} {{
    puts "VIEWS lef none"
}} else {{
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {{double([$master getWidth]) / $dbu}}]
    set height [expr {{double([$master getHeight]) / $dbu}}]
    puts "VIEWS lef [$master getType] $width $height"
    foreach mterm [$master getMTerms] {{
        puts "VIEWS lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    }}
}}
foreach corner {tcl_list(CORNERS)} {{
    set found 0
    foreach lib_cell [get_lib_cells -quiet */{cell}] {{
        set library [get_name [get_property $lib_cell library]]
        if {{![string match *_$corner $library]}} continue
        set found 1
        foreach pin [get_lib_pins -of_objects $lib_cell] {{
            puts "VIEWS lib_pin $corner [get_name $pin] [get_property $pin direction]"
        }}
    }}
    if {{!$found}} {{ puts "VIEWS lib_pin $corner none" }}
}}
"""


def def_outline(path):
    """Die size in um and the signal pins with their direction, from a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    xl, yl, xh, yh = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for name, body in re.findall(r"- (\S+) \+ NET \S+(.*?);", section, re.S):
        if "+ USE POWER" in body or "+ USE GROUND" in body or "SPECIAL" in body:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        pins[name.replace("\\", "")] = direction.group(1).lower() if direction else "?"
    return (xh - xl) / units, (yh - yl) / units, pins


def judge_abstract(lines, cell, layouts, label):
    """Problems and notes of a session that described one block's LEF and Liberty."""
    problems, notes = [], []
    width, height, def_pins = def_outline(need(os.path.join(layouts, cell, "final.def")))
    lef = [line.split()[2:] for line in lines if line.startswith("VIEWS lef ")]
    if not lef or lef[0] == ["none"]:
        problems.append(f"{label}: no LEF master {cell}")
    else:
        master_type, lef_width, lef_height = lef[0][0], float(lef[0][1]), float(lef[0][2])
        if master_type != "BLOCK":
            problems.append(f"{label}: LEF class {master_type}, not BLOCK")
        if abs(lef_width - width) > 1e-3 or abs(lef_height - height) > 1e-3:
            problems.append(f"{label}: LEF outline {lef_width} x {lef_height} um, the layout's {width} x {height}")
        notes.append(f"{cell} LEF: {master_type} {lef_width:.3f} x {lef_height:.3f} um, as the final layout")
    lef_pins = {}
    for words in (line.split()[2:] for line in lines if line.startswith("VIEWS lef_pin ")):
        if words[2] not in ("POWER", "GROUND"):
            lef_pins[words[0]] = words[1].lower()
    if lef_pins != def_pins:
        difference = sorted(set(lef_pins.items()) ^ set(def_pins.items()))
        problems.append(f"{label}: LEF and layout pins differ, first: {difference[0] if difference else '?'}")
    for corner in CORNERS:
        lib_pins = {}
        for words in (line.split()[3:] for line in lines if line.startswith(f"VIEWS lib_pin {corner} ")):
            if words == ["none"]:
                break
            # Bus pins come with their bits, which are the ones that count
            if "[" in words[0] or not any(name.startswith(words[0] + "[") for name in lef_pins):
                lib_pins[words[0]] = words[1]
        if not lib_pins:
            problems.append(f"{label}: no Liberty cell {cell} at {corner}")
        elif lib_pins != lef_pins:
            difference = sorted(set(lib_pins.items()) ^ set(lef_pins.items()))
            problems.append(f"{label}: Liberty at {corner} and LEF pins differ, first: {difference[0]}")
        else:
            notes.append(f"{cell} Liberty {corner}: {len(lib_pins)} pins, as the LEF and the layout")
    return problems, notes


def judge_layout_session(lines, cell, layouts, label):
    """Problems and notes of a layout tool session that read a block's LEF and Liberty."""
    errors = [line for line in lines if re.match(r"^(Error|\[ERROR)", line)]
    problems = [f"{label}: {len(errors)} error lines, first: {errors[0]}"] if errors else []
    if not any(line == "VIEWS done" for line in lines):
        problems.append(f"{label}: the session did not reach its end")

    # Warnings are kept for the record: the flow's own reading of the same
    # views gives them, and the pins and outline are judged below
    notes = []
    warnings = [line for line in lines if re.match(r"^(Warning|\[WARNING)", line)]
    if warnings:
        codes = {}
        for line in warnings:
            code = re.match(r"^\[?(?:Warning|WARNING)\s*([A-Z]*-?\d+)?", line).group(1) or "?"
            codes[code] = codes.get(code, 0) + 1
        counted = ", ".join(f"{count} {code}" for code, count in sorted(codes.items()))
        notes.append(f"{len(warnings)} warnings ({counted}), first: {warnings[0][:160]}")

    try:
        found, said = judge_abstract(lines, cell, layouts, label)
    except Failure as error:
        found, said = [f"{label}: {error}"], []
    problems += found
    notes += said

    if cell == "txc_bank":
        instances = [line.split()[2:] for line in lines if line.startswith("VIEWS instance ")]
        linked = [words[0] for words in instances if words[1:] == ["txc_bank", "1"]]
        if len(linked) != len(BANKS):
            problems.append(f"{label}: {len(linked)} of {len(BANKS)} banks linked to the bank's Liberty")
        else:
            notes.append(f"txc_top netlist: {', '.join(linked)} linked to the bank's Liberty cell")
    return problems, notes


# GDS
def judge_gds(level, layouts, label):
    import klayout.db as kdb
    path = need(os.path.join(layouts, level, "final.gds"))
    width, height, _ = def_outline(need(os.path.join(layouts, level, "final.def")))
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    problems, notes = [], []
    if tops != [level]:
        return [f"{label}: top cells {tops}, not {level}"], notes
    box = layout.top_cell().dbbox()
    notes.append(f"{level} GDS: top cell {level}, {box.width():.3f} x {box.height():.3f} um, "
                 f"{layout.cells()} cells")
    if box.width() > width + 1e-3 or box.height() > height + 1e-3 or box.left < -1e-3 or box.bottom < -1e-3:
        problems.append(f"{label}: the drawing spans {box}, beyond the die of {width} x {height} um")
    if level == "txc_top":
        bank = layout.cell("txc_bank")
        placed = 0 if bank is None else sum(1 for inst in layout.top_cell().each_inst()
                                            if inst.cell_index == bank.cell_index())
        if placed != 4:
            problems.append(f"{label}: {placed} placements of txc_bank, not 4")
        else:
            notes.append(f"txc_top GDS: the bank's layout placed {placed} times")
    return problems, notes


# Sessions
def run_session(command, script, log_path, env=None):
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command + [script], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS, env=env)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = f"timeout after {SESSION_SECONDS} s"
    except OSError as error:
        status = f"cannot start: {error}"
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    return lines, status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layouts", default=os.path.join(ROOT, "build"),
                        help="folder with the views of both levels under LEVEL/ (default build)")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL.MODE=FILE",
                        help="constraints to read in place of LEVEL/LEVEL.MODE.sdc")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "views"), help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once")
    args = parser.parse_args()

    layouts = os.path.abspath(args.layouts)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    sdcs = {f"{level}.{mode}": os.path.join(layouts, level, f"{level}.{mode}.sdc")
            for level in LEVELS for mode in MODES}
    for entry in args.sdc:
        key, _, path = entry.partition("=")
        if key not in sdcs:
            print(f"FAIL views: --sdc {entry} names no level and mode")
            return 1
        sdcs[key] = os.path.abspath(path)

    layout_command = shlex.split(os.environ.get("LAYOUT_CMD", ""))
    problems, notes = [], []
    try:
        if not layout_command:
            raise Failure("LAYOUT_CMD is not set (tools/tools.mk sets it)")
        jobs = []
        timer = ["sta", "-no_splash", "-threads", "2", "-exit"]
        for level in LEVELS:
            for mode, corner, check in TIMER_SESSIONS:
                sdc = need(sdcs[f"{level}.{mode}"])
                jobs.append((f"{level} {mode} {corner}", timer,
                             timer_script(level, mode, corner, check, layouts, sdc, build), None, "timer"))
        environment = dict(os.environ, LEVEL="txc_top", BUILD_DIR=os.path.join(layouts, "txc_top"),
                           PLATFORM_DIR=PLATFORM, THREADS=os.environ.get("THREADS", "4"))
        jobs.append(("txc_bank abstract under txc_top", layout_command, abstract_script(build), environment,
                     "txc_bank"))
        jobs.append(("txc_top abstract", layout_command, top_abstract_script(build, layouts), None, "txc_top"))
    except Failure as error:
        print(f"FAIL views: {error}")
        return 1

    start = time.time()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(label, kind, script[:-4] + ".log",
                    pool.submit(run_session, command, script, script[:-4] + ".log", env))
                   for label, command, script, env, kind in jobs]
        results = [(label, kind, log, future.result()) for label, kind, log, future in futures]

    for label, kind, log, (lines, status, seconds) in results:
        if status != 0:
            problems.append(f"{label}: session ended with {status}")
        if kind == "timer":
            found, said = judge_timer(lines, label)
        else:
            found, said = judge_layout_session(lines, kind, layouts, label)
        problems += found
        notes += [f"{label}: {note}" for note in said]
        print(f"{label}: {'fail' if found or status != 0 else 'pass'}, {seconds:.0f} s, log in {shown(log)}")

    for level in LEVELS:
        try:
            found, said = judge_gds(level, layouts, f"{level} GDS")
        except Failure as error:
            found, said = [f"{level} GDS: {error}"], []
        except (ImportError, OSError, RuntimeError) as error:
            found, said = [f"{level} GDS: not read: {error}"], []
        problems += found
        notes += said
    print(f"{len(results)} sessions and 2 GDS in {time.time() - start:.0f} s")

    for note in notes:
        print(f"  {note}")
    if problems:
        for problem in problems:
            print(problem)
        print("FAIL views")
        return 1
    print(f"PASS views: {len(results)} sessions read every view of both levels without a fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
