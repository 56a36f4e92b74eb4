# ECO ROUTING
# The router cures antennas at the end of a route, with cells where it sees fit. A metal-only change may
# add none, so its routes take metal bridges alone.
ECO_ROUTE_OPTIONS = -bridge_antennas
