# Small PNG of a level's layout, from a DEF with the LEFs it needs
# klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd lefs="A.lef B.lef" -rd out=PNG [-rd blocks="CELL ..."]
import sys

import klayout.db as db
import klayout.lay as lay

lef_files = lefs.split() if "lefs" in globals() and lefs else []
width = int(globals().get("width", "900"))

# hard macros, drawn as solid boxes: CLASS BLOCK in the LEFs, and any named on the command line
blocks = set(globals().get("blocks", "").split())
for path in lef_files:
    with open(path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)

# Every LEF macro is built from its own geometry. Left to the reader, a macro with a FOREIGN
# statement becomes a ghost cell, which the viewer marks at a fixed size in pixels, so the marks
# of dense rows blacken whatever lies within a few tens of microns of them at this scale.
view = lay.LayoutView()
options = db.LoadLayoutOptions()
if lef_files:
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# block outlines on a layer of their own
cellview = view.active_cellview()
top = cellview.cell
block_layer = cellview.layout().layer(db.LayerInfo("BLOCKS"))
placed = {}
for inst in top.each_inst():
    if inst.cell.name in blocks:
        top.shapes(block_layer).insert(inst.bbox())
        placed[inst.cell.name] = placed.get(inst.cell.name, 0) + 1
node = lay.LayerPropertiesNode()
node.source = "BLOCKS"
node.fill_color = 0x000000
node.frame_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.begin_layers(), node)

# The die outline and the level's own M1, M4 and M5 only, so that the floorplan reads at this
# size. Shapes inside cells stay hidden, so every copy of a block is drawn the same way.
palette = {"OUTLINE": (0x404040, 1), "M1": (0x9090a0, 5), "M4": (0x3070d0, 5), "M5": (0xd09030, 5)}
shown = []
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    name = props.source_name if props.source_name else props.name
    if name != "BLOCKS":
        props.visible = name in palette
        if name in palette:
            props.fill_color, props.dither_pattern = palette[name]
            props.frame_color = props.fill_color
            props.set_upper_hier_level(1, False, 0)
            shown.append(name)
        view.set_layer_properties(iterator, props)
    iterator.next()

if not {"M1", "M4", "M5"} & set(shown):
    print(f"layout picture: none of M1, M4 and M5 in {layout}", file=sys.stderr)
    sys.exit(1)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(120, int(width * box.height() / max(box.width(), 1e-6)))
view.save_image(out, width, height)

colours = {"M1": "grey", "M4": "blue", "M5": "orange"}
wiring = [f"{name} ({colours[name]})" for name in colours if name in shown]
macros = ", ".join(f"{count} {name}" for name, count in sorted(placed.items())) or "no blocks"
print(f"layout picture: {out}, {width} x {height} pixels")
print(f"caption: {top.name} with {macros} as solid black boxes, and its own wiring on {', '.join(wiring)}")
