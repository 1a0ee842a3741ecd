import sys, klayout.lay as lay, klayout.db as db
gds, lyp, out, width, shown = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5]
keep = set(tuple(int(v) for v in item.split('/')) for item in shown.split(','))
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    node.visible = (node.source_layer, node.source_datatype) in keep
    it.next()
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
