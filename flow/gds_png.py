# Picture of the final GDS with the platform's layer colours
import os

import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(os.environ["IN_GDS"], True)
view.max_hier()
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp"))
view.zoom_fit()
view.save_image(os.environ["OUT_PNG"], 1200, 760)
