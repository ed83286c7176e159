# Layout picture of the GDS
# Run as: klayout -zz -rd gds=FILE -rd png=FILE -rd lyp=FILE -r scripts/gds_picture.py
import pya

WIDTH = 900

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()

# Frame the die and keep its aspect
die = view.active_cellview().cell.dbbox()
height = int(WIDTH * die.height() / die.width())
view.resize(WIDTH, height)
view.zoom_box(die)
view.save_image(png, WIDTH, height)  # noqa: F821
print(f"gds picture: {png}, {WIDTH} x {height} pixels, die {die.width():.2f} x {die.height():.2f} um")  # noqa: F821
