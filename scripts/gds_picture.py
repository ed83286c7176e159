# Layout picture of the GDS
# Run as: klayout -zz -rd gds=FILE -rd png=FILE -rd lyp=FILE -r scripts/gds_picture.py
import pya

WIDTH = 900

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()
view.zoom_fit()

# Keep the picture at the die's aspect
box = view.box()
height = int(WIDTH * box.height() / box.width())
view.save_image(png, WIDTH, height)  # noqa: F821
print(f"gds picture: {png}, {WIDTH} x {height} pixels")  # noqa: F821
