# ============================================================================
# shavano_mir_1k_power.toml : supply bumps of shavano_mir_1k
# ============================================================================
#
# Generated file, not edited by hand. scripts/power_sources writes it with
# make power-sources LEVEL=shavano_mir_1k from the finish stage's report
# build/shavano_mir_1k/final/reports/power_sources.toml (flow/finish.tcl).

# Supply bumps are 16 um pads on a 50 um grid for each rail, VDD centred at
# (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um. A pad is kept
# where it lies on the die and M9 straps of its own net run under it, so a
# pad across the notch edge feeds only the straps on the die side. Each pad
# feeds its straps at five points along its 16 um.
[power]
sources.VDD = [
  ["M9", 29.000, 17.000],
  ["M9", 29.000, 21.000],
  ["M9", 29.000, 25.000],
  ["M9", 29.000, 29.000],
  ["M9", 29.000, 33.000],
  ["M9", 24.000, 17.000],
  ["M9", 24.000, 21.000],
  ["M9", 24.000, 25.000],
  ["M9", 24.000, 29.000],
  ["M9", 24.000, 33.000],
  ["M9", 19.000, 17.000],
  ["M9", 19.000, 21.000],
  ["M9", 19.000, 25.000],
  ["M9", 19.000, 29.000],
  ["M9", 19.000, 33.000],
  ["M9", 29.000, 67.000],
  ["M9", 29.000, 71.000],
  ["M9", 29.000, 75.000],
  ["M9", 29.000, 79.000],
  ["M9", 29.000, 83.000],
  ["M9", 24.000, 67.000],
  ["M9", 24.000, 71.000],
  ["M9", 24.000, 75.000],
  ["M9", 24.000, 79.000],
  ["M9", 24.000, 83.000],
  ["M9", 19.000, 67.000],
  ["M9", 19.000, 71.000],
  ["M9", 19.000, 75.000],
  ["M9", 19.000, 79.000],
  ["M9", 19.000, 83.000],
  ["M9", 29.000, 117.000],
  ["M9", 29.000, 121.000],
  ["M9", 29.000, 125.000],
  ["M9", 29.000, 129.000],
  ["M9", 29.000, 133.000],
  ["M9", 24.000, 117.000],
  ["M9", 24.000, 121.000],
  ["M9", 24.000, 125.000],
  ["M9", 24.000, 129.000],
  ["M9", 24.000, 133.000],
  ["M9", 19.000, 117.000],
  ["M9", 19.000, 121.000],
  ["M9", 19.000, 125.000],
  ["M9", 19.000, 129.000],
  ["M9", 19.000, 133.000],
  ["M9", 29.000, 167.000],
  ["M9", 29.000, 171.000],
  ["M9", 29.000, 175.000],
  ["M9", 29.000, 179.000],
  ["M9", 29.000, 183.000],
  ["M9", 24.000, 167.000],
  ["M9", 24.000, 171.000],
  ["M9", 24.000, 175.000],
  ["M9", 24.000, 179.000],
  ["M9", 24.000, 183.000],
  ["M9", 19.000, 167.000],
  ["M9", 19.000, 171.000],
  ["M9", 19.000, 175.000],
  ["M9", 19.000, 179.000],
  ["M9", 19.000, 183.000],
  ["M9", 79.000, 17.000],
  ["M9", 79.000, 21.000],
  ["M9", 79.000, 25.000],
  ["M9", 79.000, 29.000],
  ["M9", 79.000, 33.000],
  ["M9", 74.000, 17.000],
  ["M9", 74.000, 21.000],
  ["M9", 74.000, 25.000],
  ["M9", 74.000, 29.000],
  ["M9", 74.000, 33.000],
  ["M9", 69.000, 17.000],
  ["M9", 69.000, 21.000],
  ["M9", 69.000, 25.000],
  ["M9", 69.000, 29.000],
  ["M9", 69.000, 33.000],
  ["M9", 79.000, 67.000],
  ["M9", 79.000, 71.000],
  ["M9", 79.000, 75.000],
  ["M9", 79.000, 79.000],
  ["M9", 79.000, 83.000],
  ["M9", 74.000, 67.000],
  ["M9", 74.000, 71.000],
  ["M9", 74.000, 75.000],
  ["M9", 74.000, 79.000],
  ["M9", 74.000, 83.000],
  ["M9", 69.000, 67.000],
  ["M9", 69.000, 71.000],
  ["M9", 69.000, 75.000],
  ["M9", 69.000, 79.000],
  ["M9", 69.000, 83.000],
  ["M9", 79.000, 117.000],
  ["M9", 79.000, 121.000],
  ["M9", 79.000, 125.000],
  ["M9", 79.000, 129.000],
  ["M9", 79.000, 133.000],
  ["M9", 74.000, 117.000],
  ["M9", 74.000, 121.000],
  ["M9", 74.000, 125.000],
  ["M9", 74.000, 129.000],
  ["M9", 74.000, 133.000],
  ["M9", 69.000, 117.000],
  ["M9", 69.000, 121.000],
  ["M9", 69.000, 125.000],
  ["M9", 69.000, 129.000],
  ["M9", 69.000, 133.000],
  ["M9", 79.000, 167.000],
  ["M9", 79.000, 171.000],
  ["M9", 79.000, 175.000],
  ["M9", 79.000, 179.000],
  ["M9", 79.000, 183.000],
  ["M9", 74.000, 167.000],
  ["M9", 74.000, 171.000],
  ["M9", 74.000, 175.000],
  ["M9", 74.000, 179.000],
  ["M9", 74.000, 183.000],
  ["M9", 69.000, 167.000],
  ["M9", 69.000, 171.000],
  ["M9", 69.000, 175.000],
  ["M9", 69.000, 179.000],
  ["M9", 69.000, 183.000],
  ["M9", 129.000, 17.000],
  ["M9", 129.000, 21.000],
  ["M9", 129.000, 25.000],
  ["M9", 129.000, 29.000],
  ["M9", 129.000, 33.000],
  ["M9", 124.000, 17.000],
  ["M9", 124.000, 21.000],
  ["M9", 124.000, 25.000],
  ["M9", 124.000, 29.000],
  ["M9", 124.000, 33.000],
  ["M9", 119.000, 17.000],
  ["M9", 119.000, 21.000],
  ["M9", 119.000, 25.000],
  ["M9", 119.000, 29.000],
  ["M9", 119.000, 33.000],
  ["M9", 129.000, 67.000],
  ["M9", 129.000, 71.000],
  ["M9", 129.000, 75.000],
  ["M9", 129.000, 79.000],
  ["M9", 129.000, 83.000],
  ["M9", 124.000, 67.000],
  ["M9", 124.000, 71.000],
  ["M9", 124.000, 75.000],
  ["M9", 124.000, 79.000],
  ["M9", 124.000, 83.000],
  ["M9", 119.000, 67.000],
  ["M9", 119.000, 71.000],
  ["M9", 119.000, 75.000],
  ["M9", 119.000, 79.000],
  ["M9", 119.000, 83.000],
  ["M9", 129.000, 117.000],
  ["M9", 129.000, 121.000],
  ["M9", 129.000, 125.000],
  ["M9", 129.000, 129.000],
  ["M9", 129.000, 133.000],
  ["M9", 124.000, 117.000],
  ["M9", 124.000, 121.000],
  ["M9", 124.000, 125.000],
  ["M9", 124.000, 129.000],
  ["M9", 124.000, 133.000],
  ["M9", 119.000, 117.000],
  ["M9", 119.000, 121.000],
  ["M9", 119.000, 125.000],
  ["M9", 119.000, 129.000],
  ["M9", 119.000, 133.000],
  ["M9", 129.000, 167.000],
  ["M9", 129.000, 171.000],
  ["M9", 129.000, 175.000],
  ["M9", 129.000, 179.000],
  ["M9", 129.000, 183.000],
  ["M9", 124.000, 167.000],
  ["M9", 124.000, 171.000],
  ["M9", 124.000, 175.000],
  ["M9", 124.000, 179.000],
  ["M9", 124.000, 183.000],
  ["M9", 119.000, 167.000],
  ["M9", 119.000, 171.000],
  ["M9", 119.000, 175.000],
  ["M9", 119.000, 179.000],
  ["M9", 119.000, 183.000],
  ["M9", 179.000, 17.000],
  ["M9", 179.000, 21.000],
  ["M9", 179.000, 25.000],
  ["M9", 179.000, 29.000],
  ["M9", 179.000, 33.000],
  ["M9", 174.000, 17.000],
  ["M9", 174.000, 21.000],
  ["M9", 174.000, 25.000],
  ["M9", 174.000, 29.000],
  ["M9", 174.000, 33.000],
  ["M9", 169.000, 17.000],
  ["M9", 169.000, 21.000],
  ["M9", 169.000, 25.000],
  ["M9", 169.000, 29.000],
  ["M9", 169.000, 33.000],
  ["M9", 179.000, 67.000],
  ["M9", 179.000, 71.000],
  ["M9", 179.000, 75.000],
  ["M9", 179.000, 79.000],
  ["M9", 179.000, 83.000],
  ["M9", 174.000, 67.000],
  ["M9", 174.000, 71.000],
  ["M9", 174.000, 75.000],
  ["M9", 174.000, 79.000],
  ["M9", 174.000, 83.000],
  ["M9", 169.000, 67.000],
  ["M9", 169.000, 71.000],
  ["M9", 169.000, 75.000],
  ["M9", 169.000, 79.000],
  ["M9", 169.000, 83.000],
  ["M9", 179.000, 117.000],
  ["M9", 179.000, 121.000],
  ["M9", 179.000, 125.000],
  ["M9", 179.000, 129.000],
  ["M9", 179.000, 133.000],
  ["M9", 174.000, 117.000],
  ["M9", 174.000, 121.000],
  ["M9", 174.000, 125.000],
  ["M9", 174.000, 129.000],
  ["M9", 174.000, 133.000],
  ["M9", 169.000, 117.000],
  ["M9", 169.000, 121.000],
  ["M9", 169.000, 125.000],
  ["M9", 169.000, 129.000],
  ["M9", 169.000, 133.000],
  ["M9", 179.000, 167.000],
  ["M9", 179.000, 171.000],
  ["M9", 179.000, 175.000],
  ["M9", 179.000, 179.000],
  ["M9", 179.000, 183.000],
  ["M9", 174.000, 167.000],
  ["M9", 174.000, 171.000],
  ["M9", 174.000, 175.000],
  ["M9", 174.000, 179.000],
  ["M9", 174.000, 183.000],
  ["M9", 169.000, 167.000],
  ["M9", 169.000, 171.000],
  ["M9", 169.000, 175.000],
  ["M9", 169.000, 179.000],
  ["M9", 169.000, 183.000],
  ["M9", 229.000, 17.000],
  ["M9", 229.000, 21.000],
  ["M9", 229.000, 25.000],
  ["M9", 229.000, 29.000],
  ["M9", 229.000, 33.000],
  ["M9", 224.000, 17.000],
  ["M9", 224.000, 21.000],
  ["M9", 224.000, 25.000],
  ["M9", 224.000, 29.000],
  ["M9", 224.000, 33.000],
  ["M9", 219.000, 17.000],
  ["M9", 219.000, 21.000],
  ["M9", 219.000, 25.000],
  ["M9", 219.000, 29.000],
  ["M9", 219.000, 33.000],
  ["M9", 229.000, 67.000],
  ["M9", 229.000, 71.000],
  ["M9", 229.000, 75.000],
  ["M9", 229.000, 79.000],
  ["M9", 229.000, 83.000],
  ["M9", 224.000, 67.000],
  ["M9", 224.000, 71.000],
  ["M9", 224.000, 75.000],
  ["M9", 224.000, 79.000],
  ["M9", 224.000, 83.000],
  ["M9", 219.000, 67.000],
  ["M9", 219.000, 71.000],
  ["M9", 219.000, 75.000],
  ["M9", 219.000, 79.000],
  ["M9", 219.000, 83.000],
  ["M9", 224.000, 117.000],
  ["M9", 224.000, 121.000],
  ["M9", 224.000, 125.000],
  ["M9", 224.000, 129.000],
  ["M9", 224.000, 133.000],
  ["M9", 219.000, 117.000],
  ["M9", 219.000, 121.000],
  ["M9", 219.000, 125.000],
  ["M9", 219.000, 129.000],
  ["M9", 219.000, 133.000],
  ["M9", 224.000, 167.000],
  ["M9", 224.000, 171.000],
  ["M9", 224.000, 175.000],
  ["M9", 224.000, 179.000],
  ["M9", 224.000, 183.000],
  ["M9", 219.000, 167.000],
  ["M9", 219.000, 171.000],
  ["M9", 219.000, 175.000],
  ["M9", 219.000, 179.000],
  ["M9", 219.000, 183.000],
  ["M9", 279.000, 17.000],
  ["M9", 279.000, 21.000],
  ["M9", 279.000, 25.000],
  ["M9", 279.000, 29.000],
  ["M9", 279.000, 33.000],
  ["M9", 274.000, 17.000],
  ["M9", 274.000, 21.000],
  ["M9", 274.000, 25.000],
  ["M9", 274.000, 29.000],
  ["M9", 274.000, 33.000],
  ["M9", 269.000, 17.000],
  ["M9", 269.000, 21.000],
  ["M9", 269.000, 25.000],
  ["M9", 269.000, 29.000],
  ["M9", 269.000, 33.000],
  ["M9", 279.000, 67.000],
  ["M9", 279.000, 71.000],
  ["M9", 279.000, 75.000],
  ["M9", 279.000, 79.000],
  ["M9", 279.000, 83.000],
  ["M9", 274.000, 67.000],
  ["M9", 274.000, 71.000],
  ["M9", 274.000, 75.000],
  ["M9", 274.000, 79.000],
  ["M9", 274.000, 83.000],
  ["M9", 269.000, 67.000],
  ["M9", 269.000, 71.000],
  ["M9", 269.000, 75.000],
  ["M9", 269.000, 79.000],
  ["M9", 269.000, 83.000],
  ["M9", 329.000, 17.000],
  ["M9", 329.000, 21.000],
  ["M9", 329.000, 25.000],
  ["M9", 329.000, 29.000],
  ["M9", 329.000, 33.000],
  ["M9", 324.000, 17.000],
  ["M9", 324.000, 21.000],
  ["M9", 324.000, 25.000],
  ["M9", 324.000, 29.000],
  ["M9", 324.000, 33.000],
  ["M9", 319.000, 17.000],
  ["M9", 319.000, 21.000],
  ["M9", 319.000, 25.000],
  ["M9", 319.000, 29.000],
  ["M9", 319.000, 33.000],
  ["M9", 329.000, 67.000],
  ["M9", 329.000, 71.000],
  ["M9", 329.000, 75.000],
  ["M9", 329.000, 79.000],
  ["M9", 329.000, 83.000],
  ["M9", 324.000, 67.000],
  ["M9", 324.000, 71.000],
  ["M9", 324.000, 75.000],
  ["M9", 324.000, 79.000],
  ["M9", 324.000, 83.000],
  ["M9", 319.000, 67.000],
  ["M9", 319.000, 71.000],
  ["M9", 319.000, 75.000],
  ["M9", 319.000, 79.000],
  ["M9", 319.000, 83.000],
  ["M9", 379.000, 17.000],
  ["M9", 379.000, 21.000],
  ["M9", 379.000, 25.000],
  ["M9", 379.000, 29.000],
  ["M9", 379.000, 33.000],
  ["M9", 374.000, 17.000],
  ["M9", 374.000, 21.000],
  ["M9", 374.000, 25.000],
  ["M9", 374.000, 29.000],
  ["M9", 374.000, 33.000],
  ["M9", 369.000, 17.000],
  ["M9", 369.000, 21.000],
  ["M9", 369.000, 25.000],
  ["M9", 369.000, 29.000],
  ["M9", 369.000, 33.000],
  ["M9", 379.000, 67.000],
  ["M9", 379.000, 71.000],
  ["M9", 379.000, 75.000],
  ["M9", 379.000, 79.000],
  ["M9", 379.000, 83.000],
  ["M9", 374.000, 67.000],
  ["M9", 374.000, 71.000],
  ["M9", 374.000, 75.000],
  ["M9", 374.000, 79.000],
  ["M9", 374.000, 83.000],
  ["M9", 369.000, 67.000],
  ["M9", 369.000, 71.000],
  ["M9", 369.000, 75.000],
  ["M9", 369.000, 79.000],
  ["M9", 369.000, 83.000],
  ["M9", 429.000, 17.000],
  ["M9", 429.000, 21.000],
  ["M9", 429.000, 25.000],
  ["M9", 429.000, 29.000],
  ["M9", 429.000, 33.000],
  ["M9", 424.000, 17.000],
  ["M9", 424.000, 21.000],
  ["M9", 424.000, 25.000],
  ["M9", 424.000, 29.000],
  ["M9", 424.000, 33.000],
  ["M9", 419.000, 17.000],
  ["M9", 419.000, 21.000],
  ["M9", 419.000, 25.000],
  ["M9", 419.000, 29.000],
  ["M9", 419.000, 33.000],
  ["M9", 429.000, 67.000],
  ["M9", 429.000, 71.000],
  ["M9", 429.000, 75.000],
  ["M9", 429.000, 79.000],
  ["M9", 429.000, 83.000],
  ["M9", 424.000, 67.000],
  ["M9", 424.000, 71.000],
  ["M9", 424.000, 75.000],
  ["M9", 424.000, 79.000],
  ["M9", 424.000, 83.000],
  ["M9", 419.000, 67.000],
  ["M9", 419.000, 71.000],
  ["M9", 419.000, 75.000],
  ["M9", 419.000, 79.000],
  ["M9", 419.000, 83.000],
]
sources.VSS = [
  ["M9", 54.000, 42.000],
  ["M9", 54.000, 46.000],
  ["M9", 54.000, 50.000],
  ["M9", 54.000, 54.000],
  ["M9", 54.000, 58.000],
  ["M9", 49.000, 42.000],
  ["M9", 49.000, 46.000],
  ["M9", 49.000, 50.000],
  ["M9", 49.000, 54.000],
  ["M9", 49.000, 58.000],
  ["M9", 44.000, 42.000],
  ["M9", 44.000, 46.000],
  ["M9", 44.000, 50.000],
  ["M9", 44.000, 54.000],
  ["M9", 44.000, 58.000],
  ["M9", 54.000, 92.000],
  ["M9", 54.000, 96.000],
  ["M9", 54.000, 100.000],
  ["M9", 54.000, 104.000],
  ["M9", 54.000, 108.000],
  ["M9", 49.000, 92.000],
  ["M9", 49.000, 96.000],
  ["M9", 49.000, 100.000],
  ["M9", 49.000, 104.000],
  ["M9", 49.000, 108.000],
  ["M9", 44.000, 92.000],
  ["M9", 44.000, 96.000],
  ["M9", 44.000, 100.000],
  ["M9", 44.000, 104.000],
  ["M9", 44.000, 108.000],
  ["M9", 54.000, 142.000],
  ["M9", 54.000, 146.000],
  ["M9", 54.000, 150.000],
  ["M9", 54.000, 154.000],
  ["M9", 54.000, 158.000],
  ["M9", 49.000, 142.000],
  ["M9", 49.000, 146.000],
  ["M9", 49.000, 150.000],
  ["M9", 49.000, 154.000],
  ["M9", 49.000, 158.000],
  ["M9", 44.000, 142.000],
  ["M9", 44.000, 146.000],
  ["M9", 44.000, 150.000],
  ["M9", 44.000, 154.000],
  ["M9", 44.000, 158.000],
  ["M9", 54.000, 192.000],
  ["M9", 54.000, 196.000],
  ["M9", 54.000, 200.000],
  ["M9", 54.000, 204.000],
  ["M9", 54.000, 208.000],
  ["M9", 49.000, 192.000],
  ["M9", 49.000, 196.000],
  ["M9", 49.000, 200.000],
  ["M9", 49.000, 204.000],
  ["M9", 49.000, 208.000],
  ["M9", 44.000, 192.000],
  ["M9", 44.000, 196.000],
  ["M9", 44.000, 200.000],
  ["M9", 44.000, 204.000],
  ["M9", 44.000, 208.000],
  ["M9", 104.000, 42.000],
  ["M9", 104.000, 46.000],
  ["M9", 104.000, 50.000],
  ["M9", 104.000, 54.000],
  ["M9", 104.000, 58.000],
  ["M9", 99.000, 42.000],
  ["M9", 99.000, 46.000],
  ["M9", 99.000, 50.000],
  ["M9", 99.000, 54.000],
  ["M9", 99.000, 58.000],
  ["M9", 94.000, 42.000],
  ["M9", 94.000, 46.000],
  ["M9", 94.000, 50.000],
  ["M9", 94.000, 54.000],
  ["M9", 94.000, 58.000],
  ["M9", 104.000, 92.000],
  ["M9", 104.000, 96.000],
  ["M9", 104.000, 100.000],
  ["M9", 104.000, 104.000],
  ["M9", 104.000, 108.000],
  ["M9", 99.000, 92.000],
  ["M9", 99.000, 96.000],
  ["M9", 99.000, 100.000],
  ["M9", 99.000, 104.000],
  ["M9", 99.000, 108.000],
  ["M9", 94.000, 92.000],
  ["M9", 94.000, 96.000],
  ["M9", 94.000, 100.000],
  ["M9", 94.000, 104.000],
  ["M9", 94.000, 108.000],
  ["M9", 104.000, 142.000],
  ["M9", 104.000, 146.000],
  ["M9", 104.000, 150.000],
  ["M9", 104.000, 154.000],
  ["M9", 104.000, 158.000],
  ["M9", 99.000, 142.000],
  ["M9", 99.000, 146.000],
  ["M9", 99.000, 150.000],
  ["M9", 99.000, 154.000],
  ["M9", 99.000, 158.000],
  ["M9", 94.000, 142.000],
  ["M9", 94.000, 146.000],
  ["M9", 94.000, 150.000],
  ["M9", 94.000, 154.000],
  ["M9", 94.000, 158.000],
  ["M9", 104.000, 192.000],
  ["M9", 104.000, 196.000],
  ["M9", 104.000, 200.000],
  ["M9", 104.000, 204.000],
  ["M9", 104.000, 208.000],
  ["M9", 99.000, 192.000],
  ["M9", 99.000, 196.000],
  ["M9", 99.000, 200.000],
  ["M9", 99.000, 204.000],
  ["M9", 99.000, 208.000],
  ["M9", 94.000, 192.000],
  ["M9", 94.000, 196.000],
  ["M9", 94.000, 200.000],
  ["M9", 94.000, 204.000],
  ["M9", 94.000, 208.000],
  ["M9", 154.000, 42.000],
  ["M9", 154.000, 46.000],
  ["M9", 154.000, 50.000],
  ["M9", 154.000, 54.000],
  ["M9", 154.000, 58.000],
  ["M9", 149.000, 42.000],
  ["M9", 149.000, 46.000],
  ["M9", 149.000, 50.000],
  ["M9", 149.000, 54.000],
  ["M9", 149.000, 58.000],
  ["M9", 144.000, 42.000],
  ["M9", 144.000, 46.000],
  ["M9", 144.000, 50.000],
  ["M9", 144.000, 54.000],
  ["M9", 144.000, 58.000],
  ["M9", 154.000, 92.000],
  ["M9", 154.000, 96.000],
  ["M9", 154.000, 100.000],
  ["M9", 154.000, 104.000],
  ["M9", 154.000, 108.000],
  ["M9", 149.000, 92.000],
  ["M9", 149.000, 96.000],
  ["M9", 149.000, 100.000],
  ["M9", 149.000, 104.000],
  ["M9", 149.000, 108.000],
  ["M9", 144.000, 92.000],
  ["M9", 144.000, 96.000],
  ["M9", 144.000, 100.000],
  ["M9", 144.000, 104.000],
  ["M9", 144.000, 108.000],
  ["M9", 154.000, 142.000],
  ["M9", 154.000, 146.000],
  ["M9", 154.000, 150.000],
  ["M9", 154.000, 154.000],
  ["M9", 154.000, 158.000],
  ["M9", 149.000, 142.000],
  ["M9", 149.000, 146.000],
  ["M9", 149.000, 150.000],
  ["M9", 149.000, 154.000],
  ["M9", 149.000, 158.000],
  ["M9", 144.000, 142.000],
  ["M9", 144.000, 146.000],
  ["M9", 144.000, 150.000],
  ["M9", 144.000, 154.000],
  ["M9", 144.000, 158.000],
  ["M9", 154.000, 192.000],
  ["M9", 154.000, 196.000],
  ["M9", 154.000, 200.000],
  ["M9", 154.000, 204.000],
  ["M9", 154.000, 208.000],
  ["M9", 149.000, 192.000],
  ["M9", 149.000, 196.000],
  ["M9", 149.000, 200.000],
  ["M9", 149.000, 204.000],
  ["M9", 149.000, 208.000],
  ["M9", 144.000, 192.000],
  ["M9", 144.000, 196.000],
  ["M9", 144.000, 200.000],
  ["M9", 144.000, 204.000],
  ["M9", 144.000, 208.000],
  ["M9", 204.000, 42.000],
  ["M9", 204.000, 46.000],
  ["M9", 204.000, 50.000],
  ["M9", 204.000, 54.000],
  ["M9", 204.000, 58.000],
  ["M9", 199.000, 42.000],
  ["M9", 199.000, 46.000],
  ["M9", 199.000, 50.000],
  ["M9", 199.000, 54.000],
  ["M9", 199.000, 58.000],
  ["M9", 194.000, 42.000],
  ["M9", 194.000, 46.000],
  ["M9", 194.000, 50.000],
  ["M9", 194.000, 54.000],
  ["M9", 194.000, 58.000],
  ["M9", 204.000, 92.000],
  ["M9", 204.000, 96.000],
  ["M9", 204.000, 100.000],
  ["M9", 204.000, 104.000],
  ["M9", 204.000, 108.000],
  ["M9", 199.000, 92.000],
  ["M9", 199.000, 96.000],
  ["M9", 199.000, 100.000],
  ["M9", 199.000, 104.000],
  ["M9", 199.000, 108.000],
  ["M9", 194.000, 92.000],
  ["M9", 194.000, 96.000],
  ["M9", 194.000, 100.000],
  ["M9", 194.000, 104.000],
  ["M9", 194.000, 108.000],
  ["M9", 204.000, 142.000],
  ["M9", 204.000, 146.000],
  ["M9", 204.000, 150.000],
  ["M9", 204.000, 154.000],
  ["M9", 204.000, 158.000],
  ["M9", 199.000, 142.000],
  ["M9", 199.000, 146.000],
  ["M9", 199.000, 150.000],
  ["M9", 199.000, 154.000],
  ["M9", 199.000, 158.000],
  ["M9", 194.000, 142.000],
  ["M9", 194.000, 146.000],
  ["M9", 194.000, 150.000],
  ["M9", 194.000, 154.000],
  ["M9", 194.000, 158.000],
  ["M9", 204.000, 192.000],
  ["M9", 204.000, 196.000],
  ["M9", 204.000, 200.000],
  ["M9", 204.000, 204.000],
  ["M9", 204.000, 208.000],
  ["M9", 199.000, 192.000],
  ["M9", 199.000, 196.000],
  ["M9", 199.000, 200.000],
  ["M9", 199.000, 204.000],
  ["M9", 199.000, 208.000],
  ["M9", 194.000, 192.000],
  ["M9", 194.000, 196.000],
  ["M9", 194.000, 200.000],
  ["M9", 194.000, 204.000],
  ["M9", 194.000, 208.000],
  ["M9", 254.000, 42.000],
  ["M9", 254.000, 46.000],
  ["M9", 254.000, 50.000],
  ["M9", 254.000, 54.000],
  ["M9", 254.000, 58.000],
  ["M9", 249.000, 42.000],
  ["M9", 249.000, 46.000],
  ["M9", 249.000, 50.000],
  ["M9", 249.000, 54.000],
  ["M9", 249.000, 58.000],
  ["M9", 244.000, 42.000],
  ["M9", 244.000, 46.000],
  ["M9", 244.000, 50.000],
  ["M9", 244.000, 54.000],
  ["M9", 244.000, 58.000],
  ["M9", 254.000, 92.000],
  ["M9", 254.000, 96.000],
  ["M9", 254.000, 100.000],
  ["M9", 254.000, 104.000],
  ["M9", 254.000, 108.000],
  ["M9", 249.000, 92.000],
  ["M9", 249.000, 96.000],
  ["M9", 249.000, 100.000],
  ["M9", 249.000, 104.000],
  ["M9", 249.000, 108.000],
  ["M9", 244.000, 92.000],
  ["M9", 244.000, 96.000],
  ["M9", 244.000, 100.000],
  ["M9", 244.000, 104.000],
  ["M9", 244.000, 108.000],
  ["M9", 304.000, 42.000],
  ["M9", 304.000, 46.000],
  ["M9", 304.000, 50.000],
  ["M9", 304.000, 54.000],
  ["M9", 304.000, 58.000],
  ["M9", 299.000, 42.000],
  ["M9", 299.000, 46.000],
  ["M9", 299.000, 50.000],
  ["M9", 299.000, 54.000],
  ["M9", 299.000, 58.000],
  ["M9", 294.000, 42.000],
  ["M9", 294.000, 46.000],
  ["M9", 294.000, 50.000],
  ["M9", 294.000, 54.000],
  ["M9", 294.000, 58.000],
  ["M9", 304.000, 92.000],
  ["M9", 304.000, 96.000],
  ["M9", 304.000, 100.000],
  ["M9", 304.000, 104.000],
  ["M9", 304.000, 108.000],
  ["M9", 299.000, 92.000],
  ["M9", 299.000, 96.000],
  ["M9", 299.000, 100.000],
  ["M9", 299.000, 104.000],
  ["M9", 299.000, 108.000],
  ["M9", 294.000, 92.000],
  ["M9", 294.000, 96.000],
  ["M9", 294.000, 100.000],
  ["M9", 294.000, 104.000],
  ["M9", 294.000, 108.000],
  ["M9", 354.000, 42.000],
  ["M9", 354.000, 46.000],
  ["M9", 354.000, 50.000],
  ["M9", 354.000, 54.000],
  ["M9", 354.000, 58.000],
  ["M9", 349.000, 42.000],
  ["M9", 349.000, 46.000],
  ["M9", 349.000, 50.000],
  ["M9", 349.000, 54.000],
  ["M9", 349.000, 58.000],
  ["M9", 344.000, 42.000],
  ["M9", 344.000, 46.000],
  ["M9", 344.000, 50.000],
  ["M9", 344.000, 54.000],
  ["M9", 344.000, 58.000],
  ["M9", 354.000, 92.000],
  ["M9", 354.000, 96.000],
  ["M9", 354.000, 100.000],
  ["M9", 354.000, 104.000],
  ["M9", 354.000, 108.000],
  ["M9", 349.000, 92.000],
  ["M9", 349.000, 96.000],
  ["M9", 349.000, 100.000],
  ["M9", 349.000, 104.000],
  ["M9", 349.000, 108.000],
  ["M9", 344.000, 92.000],
  ["M9", 344.000, 96.000],
  ["M9", 344.000, 100.000],
  ["M9", 344.000, 104.000],
  ["M9", 344.000, 108.000],
  ["M9", 404.000, 42.000],
  ["M9", 404.000, 46.000],
  ["M9", 404.000, 50.000],
  ["M9", 404.000, 54.000],
  ["M9", 404.000, 58.000],
  ["M9", 399.000, 42.000],
  ["M9", 399.000, 46.000],
  ["M9", 399.000, 50.000],
  ["M9", 399.000, 54.000],
  ["M9", 399.000, 58.000],
  ["M9", 394.000, 42.000],
  ["M9", 394.000, 46.000],
  ["M9", 394.000, 50.000],
  ["M9", 394.000, 54.000],
  ["M9", 394.000, 58.000],
  ["M9", 404.000, 92.000],
  ["M9", 404.000, 96.000],
  ["M9", 404.000, 100.000],
  ["M9", 404.000, 104.000],
  ["M9", 404.000, 108.000],
  ["M9", 399.000, 92.000],
  ["M9", 399.000, 96.000],
  ["M9", 399.000, 100.000],
  ["M9", 399.000, 104.000],
  ["M9", 399.000, 108.000],
  ["M9", 394.000, 92.000],
  ["M9", 394.000, 96.000],
  ["M9", 394.000, 100.000],
  ["M9", 394.000, 104.000],
  ["M9", 394.000, 108.000],
]
