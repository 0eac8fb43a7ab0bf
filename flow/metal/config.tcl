# Metal-only fix settings of both levels

# Global routing of the changed nets stays on the lower layers, so that the layers above keep release 1.3's wires.
set part_metal_layers Metal1-Metal3
set top_metal_layers Metal2-Metal3
