# Layout settings with a line that is no assignment; the floorplan check must stop on it.
export DESIGN_NAME = gardon_bde
export MAX_ROUTING_LAYER M7
