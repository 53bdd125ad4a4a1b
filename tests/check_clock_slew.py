#!/usr/bin/env python3
# ============================================================================
# check_clock_slew.py : clock-tree slew against the SDC's clock-path limit
# ============================================================================
# Run as: tests/check_clock_slew.py CONFIG.toml SIGNOFF_OUT [--mode-sdc MODE=FILE]... [--work DIR] [-D NAME=VALUE]...
# Exits 1 on any miss and 2 when the check cannot run.

import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def cannot_run(text):
    print(f"check_clock_slew: cannot run: {text}")
    sys.exit(2)


def expand(path, variables):
    for name, value in variables.items():
        path = path.replace(f"${name}", value)
    path = os.path.expandvars(path)
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


# ---------------------------------------------------------------- SDC scan
def commands(path, seen):
    """Every command of an SDC and of the files that it sources, as text."""
    if path in seen:
        return []
    seen.add(path)
    try:
        text = open(path).read()
    except OSError as error:
        cannot_run(str(error))
    text = re.sub(r"\\\n", " ", text)
    found = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for command in line.split(";"):
            command = command.strip()
            words = command.split()
            if len(words) == 2 and words[0] == "source":
                # Only the project's own files are followed; the sign-off
                # helpers that an SDC sources define procedures, not limits.
                sourced = os.path.expandvars(words[1])
                if not os.path.isabs(sourced):
                    sourced = os.path.join(os.path.dirname(path), sourced)
                if os.path.realpath(sourced).startswith(ROOT + os.sep):
                    found += commands(sourced, seen)
            elif command:
                found.append((path, command))
    return found


def clock_path_limits(sdc_files):
    limits = []
    seen = set()
    for sdc in sdc_files:
        for path, command in commands(sdc, seen):
            words = command.split()
            if words[0] == "set_max_transition" and "-clock_path" in words:
                limits.append((path, command))
    return limits


# ---------------------------------------------------------------- measurement
# set_max_transition is wrapped while the SDC is read, so that the limits
# are taken with their clocks as OpenSTA resolves them.
MEASURE = r"""
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set value [lindex $words 0]
    set objects [lrange $words 1 end]
    lappend limits [list $value [concat {*}$objects]]
  }
  sdc_set_max_transition {*}$args
}

foreach library $libraries { read_liberty $library }
read_db $database
read_spef $spef
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [get_lib_cells -quiet */$master] eq ""} {
    puts "NOLIB $master"
  }
}

set checked 0
foreach clock [all_clocks] {
  set limit {}
  foreach entry $limits {
    lassign $entry value objects
    foreach object $objects {
      foreach named [get_clocks -quiet [get_name $object]] {
        if {[get_name $named] eq [get_name $clock] && ($limit eq {} || $value < $limit)} {
          set limit $value
        }
      }
    }
  }
  if {$limit eq {}} {
    puts "UNLIMITED [get_name $clock]"
    continue
  }
  foreach net [sta::find_clk_nets $clock] {
    set found [get_nets -quiet [$net getName]]
    if {$found eq ""} {
      puts "LOST [$net getName]"
      continue
    }
    foreach pin [get_pins -quiet -of_objects $found] {
      set slew [get_property $pin slew_max]
      incr checked
      puts [format "SLEW %s %s %.2f %.2f" [get_name $clock] [get_full_name $pin] $slew $limit]
    }
  }
}
puts "CHECKED $checked"
"""


def libraries_for(corner, config, variables):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = [path for path in glob.glob(os.path.join(platform, f"asap7sc7p5t_*_{corner}_*"))
             if "_SRAM_" not in path]
    if not files:
        cannot_run(f"no standard-cell Liberty of corner {corner} under {platform}")
    for macro in config.get("macro", []):
        lib = macro.get("lib")
        if isinstance(lib, dict):
            files.append(expand(lib[CORNERS[corner]], variables))
        elif isinstance(lib, str):
            files.append(expand(lib, variables))
        elif os.path.isfile(os.path.join(platform, f"{macro['name']}.lib")):
            # Memories of the platform ship one view for every corner.
            files.append(os.path.join(platform, f"{macro['name']}.lib"))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        cannot_run(f"no Liberty at {missing[0]}")
    return files


def measure(config, variables, modes, out, work):
    database = expand(config.get("files", {}).get("odb", ""), variables)
    if not os.path.isfile(database):
        cannot_run(f"no final database at {database}")
    spefs = sorted(glob.glob(os.path.join(out, "parasitics", "*.spef")))
    names = {"SS": "SS", "SLOW": "SS", "TT": "TT", "TYPICAL": "TT", "FF": "FF", "FAST": "FF"}
    corners = [(names[os.path.basename(path)[:-5].upper()], path) for path in spefs
               if os.path.basename(path)[:-5].upper() in names]
    found = {corner for corner, _ in corners}
    if not {"SS", "FF"} <= found:
        cannot_run(f"extracted parasitics of the slow and fast corners (SS.spef, FF.spef) are not both under {out}/parasitics")

    misses = 0
    checked = 0
    os.makedirs(work, exist_ok=True)
    for corner, spef in corners:
        for mode, sdc_files in modes.items():
            script = os.path.join(work, f"{corner}_{mode}.tcl")
            with open(script, "w") as handle:
                handle.write(f"set libraries {{{' '.join(libraries_for(corner, config, variables))}}}\n")
                handle.write(f"set database {{{database}}}\nset spef {{{spef}}}\n")
                handle.write(f"set sdc_files {{{' '.join(sdc_files)}}}\n")
                handle.write(MEASURE)
            log = os.path.join(work, f"{corner}_{mode}.log")
            with open(log, "w") as handle:
                status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                                        stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
            lines = open(log).read().splitlines()
            totals = [line for line in lines if line.startswith("CHECKED ")]
            lost = [line.split()[1] for line in lines if line.startswith("LOST ")]
            if lost:
                cannot_run(f"{len(lost)} clock nets not found by name at {corner} {mode}, first {lost[0]}")
            unread = sorted({line.split()[1] for line in lines if line.startswith("NOLIB ")})
            if unread:
                cannot_run(f"no Liberty of {', '.join(unread)} at {corner}")
            if status != 0 or not totals:
                cannot_run(f"OpenSTA stopped at {corner} {mode}, see {log}")
            worst = None
            count = 0
            unlimited = 0
            missed = 0
            for line in lines:
                if line.startswith("UNLIMITED "):
                    unlimited += 1
                    print(f"note  {corner} {mode}: clock {line.split()[1]} has no clock-path limit")
                if not line.startswith("SLEW "):
                    continue
                _, clock, pin, slew, limit = line.split()
                slew, limit = float(slew), float(limit)
                count += 1
                if worst is None or slew - limit > worst[0] - worst[1]:
                    worst = (slew, limit, pin, clock)
                if slew > limit:
                    missed += 1
                    if missed <= 10:
                        print(f"MISS  {corner} {mode}: {pin} ({clock}) slew {slew:.1f}, limit {limit:.1f}")
            checked += count
            misses += missed
            if count == 0:
                if unlimited == 0:
                    cannot_run(f"no clock-tree pin was read at {corner} {mode}")
                continue
            slew, limit, pin, clock = worst
            summary = f"{corner} {mode}: {count} clock-tree pins read, worst {pin} ({clock}) {slew:.1f} against {limit:.1f}"
            if missed:
                print(f"MISS  {summary}, {missed} pins over")
            else:
                print(f"ok    {summary}")
    return misses, checked


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("signoff_out")
    parser.add_argument("--mode-sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--work", default=None, metavar="DIR")
    parser.add_argument("-D", action="append", default=[], dest="defines", metavar="NAME=VALUE")
    arguments = parser.parse_args()

    try:
        with open(arguments.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        cannot_run(str(error))
    variables = dict(config.get("vars", {}))
    for define in arguments.defines:
        name, _, value = define.partition("=")
        variables[name] = value

    modes = {mode["name"]: [expand(path, variables) for path in mode.get("sdc", [])]
             for mode in config.get("mode", [])}
    for override in arguments.mode_sdc:
        name, _, path = override.partition("=")
        if name not in modes:
            cannot_run(f"no mode {name} in {arguments.config}")
        modes[name] = [os.path.abspath(path)]
    if not modes or not all(modes.values()):
        cannot_run(f"{arguments.config} names no SDC for some mode")

    level = os.path.splitext(os.path.basename(arguments.config))[0]
    limits = clock_path_limits([path for files in modes.values() for path in files])
    if not limits:
        files = ", ".join(os.path.relpath(path, ROOT) for files in modes.values() for path in files)
        print(f"note  no SDC of {level} sets set_max_transition -clock_path ({files})")
        print(f"check_clock_slew {level}: not applicable, no clock-path slew limit to measure")
        return 0
    for path, command in limits:
        print(f"note  {path}: {command}")

    work = arguments.work or os.path.join(ROOT, "build", "targets", f"clock_slew_{level}")
    misses, checked = measure(config, variables, modes, os.path.abspath(arguments.signoff_out), work)
    print(f"check_clock_slew {level}: {checked} pin slews read, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
