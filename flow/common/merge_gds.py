# ============================================================================
# merge_gds.py
# Final DEF streamed to GDS with the cells' layouts
# ============================================================================

import os
import re
import struct
import time

import pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Given by klayout -rd: design_def, out, top, lyt, lefs and gds (lists
# split by spaces), and empty, a pattern of the cells without a layout.
lef_files  = lefs.split()
gds_files  = gds.split()
empty_name = re.compile(empty)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config  = options.lefdef_config

# The technology's own LEF path counts from the DEF's folder, so every LEF
# is named with its full path, or the vias are lost with a warning alone.
config.lef_files              = lef_files
config.read_lef_with_def      = False
config.macro_resolution_mode  = 0

libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(design_def, options)

known = set()
for library in libraries:
    known.update(cell.name for cell in library.each_cell())

macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# A macro without a layout keeps an empty cell, and any other stops the
# merge. An exception, unlike sys.exit, gives the viewer a failing status.
missing = []
for cell in layout.each_cell():
    name = re.sub(r"\$\d+$", "", cell.name)
    if name not in macros or name in known:
        continue
    if empty_name.match(name):
        cell.clear_shapes()
        cell.clear_insts()
    else:
        missing.append(cell.name)
if missing:
    raise RuntimeError("merge_gds: no layout for %d cells, such as %s" % (len(missing), missing[0]))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pin shapes stand on datatype 251 alone; a copy on the drawn datatype lets
# a level above join its wires to them.
top_cell = layout.cell(top)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top_cell.shapes(drawn).insert(top_cell.shapes(index))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# KLayout dates the GDS with the current time, or with zeros, which are no
# valid date. The file is written with zeros, and the library and every cell
# are then dated SOURCE_DATE_EPOCH (1970-01-01 00:00:00 UTC unless set), so
# that a rebuilt GDS matches byte for byte. The output is renamed into place
# only when complete.
epoch = int(os.environ.get("SOURCE_DATE_EPOCH", "0"))
date  = struct.pack(">12h", *(time.gmtime(epoch)[:6] * 2))

partial = out + ".partial"
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(partial, options)

# BGNLIB and BGNSTR records
with open(partial, "r+b") as stream:
    data = stream.read()
    position = 0
    while data[position + 2] != 0x04:
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise RuntimeError("merge_gds: bad record at byte %d of %s" % (position, partial))
        if data[position + 2] in (0x01, 0x05):
            stream.seek(position + 4)
            stream.write(date)
        position += length
os.replace(partial, out)

print("merge_gds: wrote %s with %d cells" % (out, layout.cells()))
