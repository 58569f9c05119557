"""Reads an OpenROAD database through a Tcl dump and returns its records."""

import os
import pathlib
import re
import subprocess
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Every record is one line: a tag, then fields. Names come first unescaped, so a field never holds a space.
DUMP = r"""
read_db {ODB}
set cells {CELLS}
set fill {FILL}
set guides {GUIDES}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.4f [expr {$value / double($::micron)}]]
}
proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}
proc plain {name} {
  return [string map {\\ {}} $name]
}
puts "DIE [box [$block getDieArea]]"
puts "CORE [box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts "ROW [box [$row getBBox]]"
}
foreach blockage [$block getBlockages] {
  puts "BLOCKAGE [box [$blockage getBBox]] [$blockage isSoft]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {!$cells} {
    continue
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    set kind physical
  }
  if {!$fill && [string match FILLER* [$master getName]]} {
    continue
  }
  puts "INST [plain [$inst getName]] [$master getName] $kind [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts "PIN [plain [$inst getName]] [[$iterm getMTerm] getName] [plain [$net getName]]"
    }
  }
}
foreach net [expr {$cells ? [$block getNets] : {}}] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts "DRIVER [plain [$net getName]] [plain [[$iterm getInst] getName]]"
    }
  }
  set layers {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
  dict for {layer count} $layers {
    puts "SWIRE [plain [$net getName]] $layer $count"
  }
  if {[$net getWire] ne "NULL"} {
    puts "WIRE [plain [$net getName]]"
  }
}
foreach term [$block getBTerms] {
  set net [$term getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      puts "PORT [plain [$term getName]] [$term getSigType] $net_name [[$shape getTechLayer] getName] [box $shape]"
    }
  }
  if {![llength [$term getBPins]]} {
    puts "PORT [plain [$term getName]] [$term getSigType] $net_name - - - - -"
  }
}

# global-route guides, with the GCell grid and the routing layers' pitches
if {$guides} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "the database has no GCell grid"
  }
  puts "GCELLX [lmap value [$grid getGridX] {um $value}]"
  puts "GCELLY [lmap value [$grid getGridY] {um $value}]"
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts "LAYER [$layer getName] [$layer getDirection] [um [$layer getPitch]]"
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      puts "GUIDE [[$guide getLayer] getName] [box [$guide getBox]]"
    }
  }
}
puts END
"""


TAGS = ("DIE", "CORE", "ROW", "BLOCKAGE", "INST", "PIN", "DRIVER", "SWIRE", "WIRE", "PORT", "GCELLX", "GCELLY",
        "LAYER", "GUIDE")


def run(odb, cells=True, fill=True, guides=False):
    """Returns the dump of a database as a list of field lists. Any fault of the tool raises. Without cells only
    the outline, rows, blockages, macros and ports are read; without fill the filler cells are left out."""
    odb = pathlib.Path(odb)
    if not odb.is_file():
        raise SystemExit(f"{odb}: no such database")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP.replace("{ODB}", str(odb.resolve())).replace("{CELLS}", str(int(cells)))
                     .replace("{FILL}", str(int(fill))).replace("{GUIDES}", str(int(guides))))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script.name],
                                capture_output=True, text=True, timeout=900, cwd=ROOT)
    finally:
        os.unlink(script.name)
    records = []
    ended = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "END":
            ended = True
        elif fields[0] in TAGS:
            records.append(fields)
    if result.returncode or not ended:
        raise SystemExit(f"openroad failed on {odb} (exit {result.returncode}):\n{result.stderr[-2000:]}")
    return records


# Taps are physical cells in the dump. Fill and decap cells are told by name, since the kit's decaps are ordinary
# core cells.
FILL = re.compile(r"^(FILLER|DECAP)")


def group(fields):
    """Sorts an INST record into macros, fill (fill and decap), taps (other physical-only cells) or cells."""
    master, kind = fields[2], fields[3]
    if kind == "macro":
        return "macros"
    if FILL.match(master):
        return "fill"
    return "taps" if kind == "physical" else "cells"


def box(fields):
    return tuple(float(value) for value in fields)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def settings():
    """The flow's plain settings, from its setup file."""
    found = {}
    for line in (ROOT / "flow" / "setup.tcl").read_text().splitlines():
        fields = line.split(None, 2)
        if len(fields) == 3 and fields[0] == "set":
            found[fields[1]] = fields[2].strip("{}")
    return found
