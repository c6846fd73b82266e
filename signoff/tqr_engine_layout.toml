# Tool time-outs scale with the top's size: its layout holds eight partitions as well.
patience = 3

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Mux-D scan flops are swapped in after the floorplan and stitched by location after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is added to the placed design, not by synthesis"

# SUPPLY SOURCES (written by flow/bumps.tcl)
# 39 VDD and 39 VSS bumps, each rail on a 50 um pitch, 16 um pads, points every 2 um along M9
[power]
sources.VDD = [
    ["M9", 17.100, 22.256],
    ["M9", 17.100, 24.256],
    ["M9", 17.100, 26.256],
    ["M9", 17.100, 28.256],
    ["M9", 17.100, 30.256],
    ["M9", 17.100, 32.256],
    ["M9", 17.100, 34.256],
    ["M9", 17.100, 36.256],
    ["M9", 17.100, 38.256],
    ["M9", 17.100, 72.256],
    ["M9", 17.100, 74.256],
    ["M9", 17.100, 76.256],
    ["M9", 17.100, 78.256],
    ["M9", 17.100, 80.256],
    ["M9", 17.100, 82.256],
    ["M9", 17.100, 84.256],
    ["M9", 17.100, 86.256],
    ["M9", 17.100, 88.256],
    ["M9", 17.100, 122.256],
    ["M9", 17.100, 124.256],
    ["M9", 17.100, 126.256],
    ["M9", 17.100, 128.256],
    ["M9", 17.100, 130.256],
    ["M9", 17.100, 132.256],
    ["M9", 17.100, 134.256],
    ["M9", 17.100, 136.256],
    ["M9", 17.100, 138.256],
    ["M9", 67.100, 22.256],
    ["M9", 67.100, 24.256],
    ["M9", 67.100, 26.256],
    ["M9", 67.100, 28.256],
    ["M9", 67.100, 30.256],
    ["M9", 67.100, 32.256],
    ["M9", 67.100, 34.256],
    ["M9", 67.100, 36.256],
    ["M9", 67.100, 38.256],
    ["M9", 67.100, 72.256],
    ["M9", 67.100, 74.256],
    ["M9", 67.100, 76.256],
    ["M9", 67.100, 78.256],
    ["M9", 67.100, 80.256],
    ["M9", 67.100, 82.256],
    ["M9", 67.100, 84.256],
    ["M9", 67.100, 86.256],
    ["M9", 67.100, 88.256],
    ["M9", 67.100, 122.256],
    ["M9", 67.100, 124.256],
    ["M9", 67.100, 126.256],
    ["M9", 67.100, 128.256],
    ["M9", 67.100, 130.256],
    ["M9", 67.100, 132.256],
    ["M9", 67.100, 134.256],
    ["M9", 67.100, 136.256],
    ["M9", 67.100, 138.256],
    ["M9", 117.100, 22.256],
    ["M9", 117.100, 24.256],
    ["M9", 117.100, 26.256],
    ["M9", 117.100, 28.256],
    ["M9", 117.100, 30.256],
    ["M9", 117.100, 32.256],
    ["M9", 117.100, 34.256],
    ["M9", 117.100, 36.256],
    ["M9", 117.100, 38.256],
    ["M9", 117.100, 72.256],
    ["M9", 117.100, 74.256],
    ["M9", 117.100, 76.256],
    ["M9", 117.100, 78.256],
    ["M9", 117.100, 80.256],
    ["M9", 117.100, 82.256],
    ["M9", 117.100, 84.256],
    ["M9", 117.100, 86.256],
    ["M9", 117.100, 88.256],
    ["M9", 117.100, 122.256],
    ["M9", 117.100, 124.256],
    ["M9", 117.100, 126.256],
    ["M9", 117.100, 128.256],
    ["M9", 117.100, 130.256],
    ["M9", 117.100, 132.256],
    ["M9", 117.100, 134.256],
    ["M9", 117.100, 136.256],
    ["M9", 117.100, 138.256],
    ["M9", 167.100, 22.256],
    ["M9", 167.100, 24.256],
    ["M9", 167.100, 26.256],
    ["M9", 167.100, 28.256],
    ["M9", 167.100, 30.256],
    ["M9", 167.100, 32.256],
    ["M9", 167.100, 34.256],
    ["M9", 167.100, 36.256],
    ["M9", 167.100, 38.256],
    ["M9", 167.100, 72.256],
    ["M9", 167.100, 74.256],
    ["M9", 167.100, 76.256],
    ["M9", 167.100, 78.256],
    ["M9", 167.100, 80.256],
    ["M9", 167.100, 82.256],
    ["M9", 167.100, 84.256],
    ["M9", 167.100, 86.256],
    ["M9", 167.100, 88.256],
    ["M9", 167.100, 122.256],
    ["M9", 167.100, 124.256],
    ["M9", 167.100, 126.256],
    ["M9", 167.100, 128.256],
    ["M9", 167.100, 130.256],
    ["M9", 167.100, 132.256],
    ["M9", 167.100, 134.256],
    ["M9", 167.100, 136.256],
    ["M9", 167.100, 138.256],
    ["M9", 217.100, 22.256],
    ["M9", 217.100, 24.256],
    ["M9", 217.100, 26.256],
    ["M9", 217.100, 28.256],
    ["M9", 217.100, 30.256],
    ["M9", 217.100, 32.256],
    ["M9", 217.100, 34.256],
    ["M9", 217.100, 36.256],
    ["M9", 217.100, 38.256],
    ["M9", 217.100, 72.256],
    ["M9", 217.100, 74.256],
    ["M9", 217.100, 76.256],
    ["M9", 217.100, 78.256],
    ["M9", 217.100, 80.256],
    ["M9", 217.100, 82.256],
    ["M9", 217.100, 84.256],
    ["M9", 217.100, 86.256],
    ["M9", 217.100, 88.256],
    ["M9", 217.100, 122.256],
    ["M9", 217.100, 124.256],
    ["M9", 217.100, 126.256],
    ["M9", 217.100, 128.256],
    ["M9", 217.100, 130.256],
    ["M9", 217.100, 132.256],
    ["M9", 217.100, 134.256],
    ["M9", 217.100, 136.256],
    ["M9", 217.100, 138.256],
    ["M9", 267.100, 22.256],
    ["M9", 267.100, 24.256],
    ["M9", 267.100, 26.256],
    ["M9", 267.100, 28.256],
    ["M9", 267.100, 30.256],
    ["M9", 267.100, 32.256],
    ["M9", 267.100, 34.256],
    ["M9", 267.100, 36.256],
    ["M9", 267.100, 38.256],
    ["M9", 267.100, 72.256],
    ["M9", 267.100, 74.256],
    ["M9", 267.100, 76.256],
    ["M9", 267.100, 78.256],
    ["M9", 267.100, 80.256],
    ["M9", 267.100, 82.256],
    ["M9", 267.100, 84.256],
    ["M9", 267.100, 86.256],
    ["M9", 267.100, 88.256],
    ["M9", 267.100, 122.256],
    ["M9", 267.100, 124.256],
    ["M9", 267.100, 126.256],
    ["M9", 267.100, 128.256],
    ["M9", 267.100, 130.256],
    ["M9", 267.100, 132.256],
    ["M9", 267.100, 134.256],
    ["M9", 267.100, 136.256],
    ["M9", 267.100, 138.256],
    ["M9", 317.100, 22.256],
    ["M9", 317.100, 24.256],
    ["M9", 317.100, 26.256],
    ["M9", 317.100, 28.256],
    ["M9", 317.100, 30.256],
    ["M9", 317.100, 32.256],
    ["M9", 317.100, 34.256],
    ["M9", 317.100, 36.256],
    ["M9", 317.100, 38.256],
    ["M9", 317.100, 72.256],
    ["M9", 317.100, 74.256],
    ["M9", 317.100, 76.256],
    ["M9", 317.100, 78.256],
    ["M9", 317.100, 80.256],
    ["M9", 317.100, 82.256],
    ["M9", 317.100, 84.256],
    ["M9", 317.100, 86.256],
    ["M9", 317.100, 88.256],
    ["M9", 317.100, 122.256],
    ["M9", 317.100, 124.256],
    ["M9", 317.100, 126.256],
    ["M9", 317.100, 128.256],
    ["M9", 317.100, 130.256],
    ["M9", 317.100, 132.256],
    ["M9", 317.100, 134.256],
    ["M9", 317.100, 136.256],
    ["M9", 317.100, 138.256],
    ["M9", 367.100, 22.256],
    ["M9", 367.100, 24.256],
    ["M9", 367.100, 26.256],
    ["M9", 367.100, 28.256],
    ["M9", 367.100, 30.256],
    ["M9", 367.100, 32.256],
    ["M9", 367.100, 34.256],
    ["M9", 367.100, 36.256],
    ["M9", 367.100, 38.256],
    ["M9", 367.100, 72.256],
    ["M9", 367.100, 74.256],
    ["M9", 367.100, 76.256],
    ["M9", 367.100, 78.256],
    ["M9", 367.100, 80.256],
    ["M9", 367.100, 82.256],
    ["M9", 367.100, 84.256],
    ["M9", 367.100, 86.256],
    ["M9", 367.100, 88.256],
    ["M9", 367.100, 122.256],
    ["M9", 367.100, 124.256],
    ["M9", 367.100, 126.256],
    ["M9", 367.100, 128.256],
    ["M9", 367.100, 130.256],
    ["M9", 367.100, 132.256],
    ["M9", 367.100, 134.256],
    ["M9", 367.100, 136.256],
    ["M9", 367.100, 138.256],
    ["M9", 417.100, 22.256],
    ["M9", 417.100, 24.256],
    ["M9", 417.100, 26.256],
    ["M9", 417.100, 28.256],
    ["M9", 417.100, 30.256],
    ["M9", 417.100, 32.256],
    ["M9", 417.100, 34.256],
    ["M9", 417.100, 36.256],
    ["M9", 417.100, 38.256],
    ["M9", 417.100, 72.256],
    ["M9", 417.100, 74.256],
    ["M9", 417.100, 76.256],
    ["M9", 417.100, 78.256],
    ["M9", 417.100, 80.256],
    ["M9", 417.100, 82.256],
    ["M9", 417.100, 84.256],
    ["M9", 417.100, 86.256],
    ["M9", 417.100, 88.256],
    ["M9", 417.100, 122.256],
    ["M9", 417.100, 124.256],
    ["M9", 417.100, 126.256],
    ["M9", 417.100, 128.256],
    ["M9", 417.100, 130.256],
    ["M9", 417.100, 132.256],
    ["M9", 417.100, 134.256],
    ["M9", 417.100, 136.256],
    ["M9", 417.100, 138.256],
    ["M9", 467.100, 22.256],
    ["M9", 467.100, 24.256],
    ["M9", 467.100, 26.256],
    ["M9", 467.100, 28.256],
    ["M9", 467.100, 30.256],
    ["M9", 467.100, 32.256],
    ["M9", 467.100, 34.256],
    ["M9", 467.100, 36.256],
    ["M9", 467.100, 38.256],
    ["M9", 467.100, 72.256],
    ["M9", 467.100, 74.256],
    ["M9", 467.100, 76.256],
    ["M9", 467.100, 78.256],
    ["M9", 467.100, 80.256],
    ["M9", 467.100, 82.256],
    ["M9", 467.100, 84.256],
    ["M9", 467.100, 86.256],
    ["M9", 467.100, 88.256],
    ["M9", 467.100, 122.256],
    ["M9", 467.100, 124.256],
    ["M9", 467.100, 126.256],
    ["M9", 467.100, 128.256],
    ["M9", 467.100, 130.256],
    ["M9", 467.100, 132.256],
    ["M9", 467.100, 134.256],
    ["M9", 467.100, 136.256],
    ["M9", 467.100, 138.256],
    ["M9", 517.100, 22.256],
    ["M9", 517.100, 24.256],
    ["M9", 517.100, 26.256],
    ["M9", 517.100, 28.256],
    ["M9", 517.100, 30.256],
    ["M9", 517.100, 32.256],
    ["M9", 517.100, 34.256],
    ["M9", 517.100, 36.256],
    ["M9", 517.100, 38.256],
    ["M9", 517.100, 72.256],
    ["M9", 517.100, 74.256],
    ["M9", 517.100, 76.256],
    ["M9", 517.100, 78.256],
    ["M9", 517.100, 80.256],
    ["M9", 517.100, 82.256],
    ["M9", 517.100, 84.256],
    ["M9", 517.100, 86.256],
    ["M9", 517.100, 88.256],
    ["M9", 517.100, 122.256],
    ["M9", 517.100, 124.256],
    ["M9", 517.100, 126.256],
    ["M9", 517.100, 128.256],
    ["M9", 517.100, 130.256],
    ["M9", 517.100, 132.256],
    ["M9", 517.100, 134.256],
    ["M9", 517.100, 136.256],
    ["M9", 517.100, 138.256],
    ["M9", 567.100, 22.256],
    ["M9", 567.100, 24.256],
    ["M9", 567.100, 26.256],
    ["M9", 567.100, 28.256],
    ["M9", 567.100, 30.256],
    ["M9", 567.100, 32.256],
    ["M9", 567.100, 34.256],
    ["M9", 567.100, 36.256],
    ["M9", 567.100, 38.256],
    ["M9", 567.100, 72.256],
    ["M9", 567.100, 74.256],
    ["M9", 567.100, 76.256],
    ["M9", 567.100, 78.256],
    ["M9", 567.100, 80.256],
    ["M9", 567.100, 82.256],
    ["M9", 567.100, 84.256],
    ["M9", 567.100, 86.256],
    ["M9", 567.100, 88.256],
    ["M9", 567.100, 122.256],
    ["M9", 567.100, 124.256],
    ["M9", 567.100, 126.256],
    ["M9", 567.100, 128.256],
    ["M9", 567.100, 130.256],
    ["M9", 567.100, 132.256],
    ["M9", 567.100, 134.256],
    ["M9", 567.100, 136.256],
    ["M9", 567.100, 138.256],
    ["M9", 617.100, 22.256],
    ["M9", 617.100, 24.256],
    ["M9", 617.100, 26.256],
    ["M9", 617.100, 28.256],
    ["M9", 617.100, 30.256],
    ["M9", 617.100, 32.256],
    ["M9", 617.100, 34.256],
    ["M9", 617.100, 36.256],
    ["M9", 617.100, 38.256],
    ["M9", 617.100, 72.256],
    ["M9", 617.100, 74.256],
    ["M9", 617.100, 76.256],
    ["M9", 617.100, 78.256],
    ["M9", 617.100, 80.256],
    ["M9", 617.100, 82.256],
    ["M9", 617.100, 84.256],
    ["M9", 617.100, 86.256],
    ["M9", 617.100, 88.256],
    ["M9", 617.100, 122.256],
    ["M9", 617.100, 124.256],
    ["M9", 617.100, 126.256],
    ["M9", 617.100, 128.256],
    ["M9", 617.100, 130.256],
    ["M9", 617.100, 132.256],
    ["M9", 617.100, 134.256],
    ["M9", 617.100, 136.256],
    ["M9", 617.100, 138.256],
]
sources.VSS = [
    ["M9", 39.500, 22.256],
    ["M9", 39.500, 24.256],
    ["M9", 39.500, 26.256],
    ["M9", 39.500, 28.256],
    ["M9", 39.500, 30.256],
    ["M9", 39.500, 32.256],
    ["M9", 39.500, 34.256],
    ["M9", 39.500, 36.256],
    ["M9", 39.500, 38.256],
    ["M9", 39.500, 72.256],
    ["M9", 39.500, 74.256],
    ["M9", 39.500, 76.256],
    ["M9", 39.500, 78.256],
    ["M9", 39.500, 80.256],
    ["M9", 39.500, 82.256],
    ["M9", 39.500, 84.256],
    ["M9", 39.500, 86.256],
    ["M9", 39.500, 88.256],
    ["M9", 39.500, 122.256],
    ["M9", 39.500, 124.256],
    ["M9", 39.500, 126.256],
    ["M9", 39.500, 128.256],
    ["M9", 39.500, 130.256],
    ["M9", 39.500, 132.256],
    ["M9", 39.500, 134.256],
    ["M9", 39.500, 136.256],
    ["M9", 39.500, 138.256],
    ["M9", 89.500, 22.256],
    ["M9", 89.500, 24.256],
    ["M9", 89.500, 26.256],
    ["M9", 89.500, 28.256],
    ["M9", 89.500, 30.256],
    ["M9", 89.500, 32.256],
    ["M9", 89.500, 34.256],
    ["M9", 89.500, 36.256],
    ["M9", 89.500, 38.256],
    ["M9", 89.500, 72.256],
    ["M9", 89.500, 74.256],
    ["M9", 89.500, 76.256],
    ["M9", 89.500, 78.256],
    ["M9", 89.500, 80.256],
    ["M9", 89.500, 82.256],
    ["M9", 89.500, 84.256],
    ["M9", 89.500, 86.256],
    ["M9", 89.500, 88.256],
    ["M9", 89.500, 122.256],
    ["M9", 89.500, 124.256],
    ["M9", 89.500, 126.256],
    ["M9", 89.500, 128.256],
    ["M9", 89.500, 130.256],
    ["M9", 89.500, 132.256],
    ["M9", 89.500, 134.256],
    ["M9", 89.500, 136.256],
    ["M9", 89.500, 138.256],
    ["M9", 139.500, 22.256],
    ["M9", 139.500, 24.256],
    ["M9", 139.500, 26.256],
    ["M9", 139.500, 28.256],
    ["M9", 139.500, 30.256],
    ["M9", 139.500, 32.256],
    ["M9", 139.500, 34.256],
    ["M9", 139.500, 36.256],
    ["M9", 139.500, 38.256],
    ["M9", 139.500, 72.256],
    ["M9", 139.500, 74.256],
    ["M9", 139.500, 76.256],
    ["M9", 139.500, 78.256],
    ["M9", 139.500, 80.256],
    ["M9", 139.500, 82.256],
    ["M9", 139.500, 84.256],
    ["M9", 139.500, 86.256],
    ["M9", 139.500, 88.256],
    ["M9", 139.500, 122.256],
    ["M9", 139.500, 124.256],
    ["M9", 139.500, 126.256],
    ["M9", 139.500, 128.256],
    ["M9", 139.500, 130.256],
    ["M9", 139.500, 132.256],
    ["M9", 139.500, 134.256],
    ["M9", 139.500, 136.256],
    ["M9", 139.500, 138.256],
    ["M9", 189.500, 22.256],
    ["M9", 189.500, 24.256],
    ["M9", 189.500, 26.256],
    ["M9", 189.500, 28.256],
    ["M9", 189.500, 30.256],
    ["M9", 189.500, 32.256],
    ["M9", 189.500, 34.256],
    ["M9", 189.500, 36.256],
    ["M9", 189.500, 38.256],
    ["M9", 189.500, 72.256],
    ["M9", 189.500, 74.256],
    ["M9", 189.500, 76.256],
    ["M9", 189.500, 78.256],
    ["M9", 189.500, 80.256],
    ["M9", 189.500, 82.256],
    ["M9", 189.500, 84.256],
    ["M9", 189.500, 86.256],
    ["M9", 189.500, 88.256],
    ["M9", 189.500, 122.256],
    ["M9", 189.500, 124.256],
    ["M9", 189.500, 126.256],
    ["M9", 189.500, 128.256],
    ["M9", 189.500, 130.256],
    ["M9", 189.500, 132.256],
    ["M9", 189.500, 134.256],
    ["M9", 189.500, 136.256],
    ["M9", 189.500, 138.256],
    ["M9", 239.500, 22.256],
    ["M9", 239.500, 24.256],
    ["M9", 239.500, 26.256],
    ["M9", 239.500, 28.256],
    ["M9", 239.500, 30.256],
    ["M9", 239.500, 32.256],
    ["M9", 239.500, 34.256],
    ["M9", 239.500, 36.256],
    ["M9", 239.500, 38.256],
    ["M9", 239.500, 72.256],
    ["M9", 239.500, 74.256],
    ["M9", 239.500, 76.256],
    ["M9", 239.500, 78.256],
    ["M9", 239.500, 80.256],
    ["M9", 239.500, 82.256],
    ["M9", 239.500, 84.256],
    ["M9", 239.500, 86.256],
    ["M9", 239.500, 88.256],
    ["M9", 239.500, 122.256],
    ["M9", 239.500, 124.256],
    ["M9", 239.500, 126.256],
    ["M9", 239.500, 128.256],
    ["M9", 239.500, 130.256],
    ["M9", 239.500, 132.256],
    ["M9", 239.500, 134.256],
    ["M9", 239.500, 136.256],
    ["M9", 239.500, 138.256],
    ["M9", 289.500, 22.256],
    ["M9", 289.500, 24.256],
    ["M9", 289.500, 26.256],
    ["M9", 289.500, 28.256],
    ["M9", 289.500, 30.256],
    ["M9", 289.500, 32.256],
    ["M9", 289.500, 34.256],
    ["M9", 289.500, 36.256],
    ["M9", 289.500, 38.256],
    ["M9", 289.500, 72.256],
    ["M9", 289.500, 74.256],
    ["M9", 289.500, 76.256],
    ["M9", 289.500, 78.256],
    ["M9", 289.500, 80.256],
    ["M9", 289.500, 82.256],
    ["M9", 289.500, 84.256],
    ["M9", 289.500, 86.256],
    ["M9", 289.500, 88.256],
    ["M9", 289.500, 122.256],
    ["M9", 289.500, 124.256],
    ["M9", 289.500, 126.256],
    ["M9", 289.500, 128.256],
    ["M9", 289.500, 130.256],
    ["M9", 289.500, 132.256],
    ["M9", 289.500, 134.256],
    ["M9", 289.500, 136.256],
    ["M9", 289.500, 138.256],
    ["M9", 339.500, 22.256],
    ["M9", 339.500, 24.256],
    ["M9", 339.500, 26.256],
    ["M9", 339.500, 28.256],
    ["M9", 339.500, 30.256],
    ["M9", 339.500, 32.256],
    ["M9", 339.500, 34.256],
    ["M9", 339.500, 36.256],
    ["M9", 339.500, 38.256],
    ["M9", 339.500, 72.256],
    ["M9", 339.500, 74.256],
    ["M9", 339.500, 76.256],
    ["M9", 339.500, 78.256],
    ["M9", 339.500, 80.256],
    ["M9", 339.500, 82.256],
    ["M9", 339.500, 84.256],
    ["M9", 339.500, 86.256],
    ["M9", 339.500, 88.256],
    ["M9", 339.500, 122.256],
    ["M9", 339.500, 124.256],
    ["M9", 339.500, 126.256],
    ["M9", 339.500, 128.256],
    ["M9", 339.500, 130.256],
    ["M9", 339.500, 132.256],
    ["M9", 339.500, 134.256],
    ["M9", 339.500, 136.256],
    ["M9", 339.500, 138.256],
    ["M9", 389.500, 22.256],
    ["M9", 389.500, 24.256],
    ["M9", 389.500, 26.256],
    ["M9", 389.500, 28.256],
    ["M9", 389.500, 30.256],
    ["M9", 389.500, 32.256],
    ["M9", 389.500, 34.256],
    ["M9", 389.500, 36.256],
    ["M9", 389.500, 38.256],
    ["M9", 389.500, 72.256],
    ["M9", 389.500, 74.256],
    ["M9", 389.500, 76.256],
    ["M9", 389.500, 78.256],
    ["M9", 389.500, 80.256],
    ["M9", 389.500, 82.256],
    ["M9", 389.500, 84.256],
    ["M9", 389.500, 86.256],
    ["M9", 389.500, 88.256],
    ["M9", 389.500, 122.256],
    ["M9", 389.500, 124.256],
    ["M9", 389.500, 126.256],
    ["M9", 389.500, 128.256],
    ["M9", 389.500, 130.256],
    ["M9", 389.500, 132.256],
    ["M9", 389.500, 134.256],
    ["M9", 389.500, 136.256],
    ["M9", 389.500, 138.256],
    ["M9", 439.500, 22.256],
    ["M9", 439.500, 24.256],
    ["M9", 439.500, 26.256],
    ["M9", 439.500, 28.256],
    ["M9", 439.500, 30.256],
    ["M9", 439.500, 32.256],
    ["M9", 439.500, 34.256],
    ["M9", 439.500, 36.256],
    ["M9", 439.500, 38.256],
    ["M9", 439.500, 72.256],
    ["M9", 439.500, 74.256],
    ["M9", 439.500, 76.256],
    ["M9", 439.500, 78.256],
    ["M9", 439.500, 80.256],
    ["M9", 439.500, 82.256],
    ["M9", 439.500, 84.256],
    ["M9", 439.500, 86.256],
    ["M9", 439.500, 88.256],
    ["M9", 439.500, 122.256],
    ["M9", 439.500, 124.256],
    ["M9", 439.500, 126.256],
    ["M9", 439.500, 128.256],
    ["M9", 439.500, 130.256],
    ["M9", 439.500, 132.256],
    ["M9", 439.500, 134.256],
    ["M9", 439.500, 136.256],
    ["M9", 439.500, 138.256],
    ["M9", 489.500, 22.256],
    ["M9", 489.500, 24.256],
    ["M9", 489.500, 26.256],
    ["M9", 489.500, 28.256],
    ["M9", 489.500, 30.256],
    ["M9", 489.500, 32.256],
    ["M9", 489.500, 34.256],
    ["M9", 489.500, 36.256],
    ["M9", 489.500, 38.256],
    ["M9", 489.500, 72.256],
    ["M9", 489.500, 74.256],
    ["M9", 489.500, 76.256],
    ["M9", 489.500, 78.256],
    ["M9", 489.500, 80.256],
    ["M9", 489.500, 82.256],
    ["M9", 489.500, 84.256],
    ["M9", 489.500, 86.256],
    ["M9", 489.500, 88.256],
    ["M9", 489.500, 122.256],
    ["M9", 489.500, 124.256],
    ["M9", 489.500, 126.256],
    ["M9", 489.500, 128.256],
    ["M9", 489.500, 130.256],
    ["M9", 489.500, 132.256],
    ["M9", 489.500, 134.256],
    ["M9", 489.500, 136.256],
    ["M9", 489.500, 138.256],
    ["M9", 539.500, 22.256],
    ["M9", 539.500, 24.256],
    ["M9", 539.500, 26.256],
    ["M9", 539.500, 28.256],
    ["M9", 539.500, 30.256],
    ["M9", 539.500, 32.256],
    ["M9", 539.500, 34.256],
    ["M9", 539.500, 36.256],
    ["M9", 539.500, 38.256],
    ["M9", 539.500, 72.256],
    ["M9", 539.500, 74.256],
    ["M9", 539.500, 76.256],
    ["M9", 539.500, 78.256],
    ["M9", 539.500, 80.256],
    ["M9", 539.500, 82.256],
    ["M9", 539.500, 84.256],
    ["M9", 539.500, 86.256],
    ["M9", 539.500, 88.256],
    ["M9", 539.500, 122.256],
    ["M9", 539.500, 124.256],
    ["M9", 539.500, 126.256],
    ["M9", 539.500, 128.256],
    ["M9", 539.500, 130.256],
    ["M9", 539.500, 132.256],
    ["M9", 539.500, 134.256],
    ["M9", 539.500, 136.256],
    ["M9", 539.500, 138.256],
    ["M9", 589.500, 22.256],
    ["M9", 589.500, 24.256],
    ["M9", 589.500, 26.256],
    ["M9", 589.500, 28.256],
    ["M9", 589.500, 30.256],
    ["M9", 589.500, 32.256],
    ["M9", 589.500, 34.256],
    ["M9", 589.500, 36.256],
    ["M9", 589.500, 38.256],
    ["M9", 589.500, 72.256],
    ["M9", 589.500, 74.256],
    ["M9", 589.500, 76.256],
    ["M9", 589.500, 78.256],
    ["M9", 589.500, 80.256],
    ["M9", 589.500, 82.256],
    ["M9", 589.500, 84.256],
    ["M9", 589.500, 86.256],
    ["M9", 589.500, 88.256],
    ["M9", 589.500, 122.256],
    ["M9", 589.500, 124.256],
    ["M9", 589.500, 126.256],
    ["M9", 589.500, 128.256],
    ["M9", 589.500, 130.256],
    ["M9", 589.500, 132.256],
    ["M9", 589.500, 134.256],
    ["M9", 589.500, 136.256],
    ["M9", 589.500, 138.256],
    ["M9", 639.500, 22.256],
    ["M9", 639.500, 24.256],
    ["M9", 639.500, 26.256],
    ["M9", 639.500, 28.256],
    ["M9", 639.500, 30.256],
    ["M9", 639.500, 32.256],
    ["M9", 639.500, 34.256],
    ["M9", 639.500, 36.256],
    ["M9", 639.500, 38.256],
    ["M9", 639.500, 72.256],
    ["M9", 639.500, 74.256],
    ["M9", 639.500, 76.256],
    ["M9", 639.500, 78.256],
    ["M9", 639.500, 80.256],
    ["M9", 639.500, 82.256],
    ["M9", 639.500, 84.256],
    ["M9", 639.500, 86.256],
    ["M9", 639.500, 88.256],
    ["M9", 639.500, 122.256],
    ["M9", 639.500, 124.256],
    ["M9", 639.500, 126.256],
    ["M9", 639.500, 128.256],
    ["M9", 639.500, 130.256],
    ["M9", 639.500, 132.256],
    ["M9", 639.500, 134.256],
    ["M9", 639.500, 136.256],
    ["M9", 639.500, 138.256],
]
# END OF SUPPLY SOURCES

[files]
synth = "build/flow/tqr_engine/1_synth.v"
def = "build/flow/tqr_engine/8_final.def"
gds = "build/flow/tqr_engine/8_final.gds"
