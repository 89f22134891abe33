import re
import pya

width = int(globals().get("width", 1600))
height = int(globals().get("height", 800))
wires = globals().get("wires", "M2 M3 M4 M5 M6 M7").split()
straps = globals().get("straps", "M5 M6 M7").split()
under = globals().get("under", "M1 M2 M3").split()

# READ DEF
# Signal routing (M3) and special routing (M3.POWER) need their own
# datatypes, or the reader puts them on one layer.
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.dbu = 0.001
config.create_other_layers = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = True
config.routing_datatype = 0
config.produce_special_routing = True
config.special_routing_suffix = ".POWER"
config.special_routing_datatype = 10
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_fills = False
config.produce_regions = False
config.instance_property_name = 1
options = pya.LoadLayoutOptions()
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(design, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
die = top.bbox_per_layer(outline)
pixel = max(die.width() / width, die.height() / height)

# MACROS AND CELLS
# A master taller than a few rows is a macro. Fillers, taps and decaps
# are left out, so that the tint shows where the logic is placed.
filler = re.compile(r"^(FILLER|TAPCELL|DECAP)")
names = [
    (re.compile(r"^g_tile\[(\d+)\]"), "tile {}"),
    (re.compile(r"^g_weight_sram\[(\d+)\]"), "W{}"),
    (re.compile(r"^g_activation_sram\[(\d+)\]"), "A{}"),
]
macros = {}
cells = pya.Region()
labels = []
for instance in top.each_inst():
    master = instance.cell
    box = master.bbox_per_layer(outline)
    if box.empty():
        continue
    box = box.transformed(instance.trans)
    if box.height() > 5000:
        macros.setdefault(master.name, pya.Region()).insert(box)
        instance_name = str(instance.property(1))
        for pattern, string in names:
            match = pattern.match(instance_name)
            if match:
                labels.append((box, string.format(match.group(1))))
    elif not filler.match(master.name):
        cells.insert(box)

# Gaps narrower than 2 um between cells are closed, as they are below
# the resolution of the picture.
logic = cells.sized(1000).sized(-1000)

# LABELS
# Text is drawn as polygons at most 18 pixels high, so that it keeps its
# size in the picture. A tall box gets its label turned by 90 degrees.
generator = pya.TextGenerator.default_generator()
text = pya.Region()
for box, string in labels:
    upright = box.height() > 2 * box.width()
    across = box.width() if upright else box.height()
    along = box.height() if upright else box.width()
    glyphs = generator.text(string, layout.dbu, 1.0)
    size = min(0.55 * across, 18 * pixel)
    scale = min(size / glyphs.bbox().height(), 0.8 * along / glyphs.bbox().width())
    glyphs.transform(pya.ICplxTrans(scale, 90 if upright else 0, False, 0, 0))
    shift = box.center() - glyphs.bbox().center()
    text += glyphs.moved(shift.x, shift.y)
halo = text.sized(int(1.5 * pixel))

# LAYERS
# The first layer in the list is drawn at the bottom.
def add_layer(name, region):
    index = layout.layer(pya.LayerInfo(name))
    top.shapes(index).insert(region.merged())
    return index

def show(index, fill, frame=None, line=1, hollow=False):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = 0xff000000 | fill
    properties.frame_color = 0xff000000 | (fill if frame is None else frame)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

palette = {
    "M1": 0x7f7f7f, "M2": 0x1f77d0, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0x9467bd,
    "M6": 0xff7f0e, "M7": 0x17a2b8, "M8": 0x8c564b, "M9": 0xe377c2,
}

def show_wires(names, suffix="", colour=None):
    for name in names:
        index = layout.find_layer(pya.LayerInfo(name + suffix))
        if index is not None:
            show(index, colour or palette[name])

view.clear_layers()
macro_colours = [(0xdce6f2, 0x1f3a60), (0xf6e3bf, 0x7a4b00), (0xe3f0d8, 0x2f5a16)]
frames = []
for number, name in enumerate(sorted(macros, key=lambda name: -macros[name].area())):
    fill, frame = macro_colours[number % len(macro_colours)]
    index = add_layer("MACRO_" + name, macros[name])
    show(index, fill)
    frames.append((index, frame))
show_wires(straps, ".POWER", 0xe0e0e0)

# Dense wiring on the lower layers would hide the cells, so the logic
# tint is drawn over the layers named in under.
show_wires([name for name in wires if name in under])
show(add_layer("LOGIC", logic), 0xbdbdbd)
show_wires([name for name in wires if name not in under])

for index, frame in frames:
    show(index, frame, frame, 2, True)
show(add_layer("DIE", pya.Region(die)), 0x404040, 0x404040, 1, True)
if labels:
    show(add_layer("HALO", halo), 0xffffff)
    show(add_layer("TEXT", text), 0x000000)

# PICTURE
# Oversampling smooths the text, and a line width of two keeps the
# wires one pixel wide.
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_box(die.to_dtype(layout.dbu).enlarged(2 * pixel * layout.dbu, 2 * pixel * layout.dbu))
view.save_image_with_options(out, width, height, 2, 2, 0, pya.DBox(), False)
