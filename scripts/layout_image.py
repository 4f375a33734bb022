# Run: klayout -zz -rd gds=GDS -rd lyp=LAYER_PROPERTIES -rd png=OUT -r scripts/layout_image.py
import pya

WIDTH = 800

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.bbox()
height = int(WIDTH * box.height() / box.width())
view.save_image(png, WIDTH, height)
print(f"layout image: {png}, {WIDTH} x {height} px")
