# bump footprints of rob_top, written by scripts/bumps.py from the floorplan
[power.sources]
VDD = [
  ["M9", 57.78, 2.98],
  ["M9", 57.78, 6.98],
  ["M9", 57.78, 10.98],
  ["M9", 57.78, 14.98],
  ["M9", 46.98, 2.98],
  ["M9", 46.98, 6.98],
  ["M9", 46.98, 10.98],
  ["M9", 46.98, 14.98],
  ["M9", 57.78, 201.56],
  ["M9", 57.78, 205.56],
  ["M9", 57.78, 209.56],
  ["M9", 46.98, 201.56],
  ["M9", 46.98, 205.56],
  ["M9", 46.98, 209.56],
  ["M9", 154.98, 2.98],
  ["M9", 154.98, 6.98],
  ["M9", 154.98, 10.98],
  ["M9", 154.98, 14.98],
  ["M9", 144.18, 2.98],
  ["M9", 144.18, 6.98],
  ["M9", 144.18, 10.98],
  ["M9", 144.18, 14.98],
  ["M9", 154.98, 201.56],
  ["M9", 154.98, 205.56],
  ["M9", 154.98, 209.56],
  ["M9", 144.18, 201.56],
  ["M9", 144.18, 205.56],
  ["M9", 144.18, 209.56],
  ["M9", 252.18, 2.98],
  ["M9", 252.18, 6.98],
  ["M9", 252.18, 10.98],
  ["M9", 252.18, 14.98],
  ["M9", 241.38, 2.98],
  ["M9", 241.38, 6.98],
  ["M9", 241.38, 10.98],
  ["M9", 241.38, 14.98],
  ["M9", 252.18, 201.56],
  ["M9", 252.18, 205.56],
  ["M9", 252.18, 209.56],
  ["M9", 241.38, 201.56],
  ["M9", 241.38, 205.56],
  ["M9", 241.38, 209.56],
  ["M9", 349.38, 2.98],
  ["M9", 349.38, 6.98],
  ["M9", 349.38, 10.98],
  ["M9", 349.38, 14.98],
  ["M9", 349.38, 201.56],
  ["M9", 349.38, 205.56],
  ["M9", 349.38, 209.56]
]
VDDR = [
  ["M9", 52.38, 101.56],
  ["M9", 52.38, 105.56],
  ["M9", 52.38, 109.56],
  ["M9", 52.38, 113.56],
  ["M9", 52.38, 117.56],
  ["M9", 41.58, 101.56],
  ["M9", 41.58, 105.56],
  ["M9", 41.58, 109.56],
  ["M9", 41.58, 113.56],
  ["M9", 41.58, 117.56],
  ["M9", 106.38, 51.56],
  ["M9", 106.38, 55.56],
  ["M9", 106.38, 59.56],
  ["M9", 106.38, 63.56],
  ["M9", 106.38, 67.56],
  ["M9", 95.58, 51.56],
  ["M9", 95.58, 55.56],
  ["M9", 95.58, 59.56],
  ["M9", 95.58, 63.56],
  ["M9", 95.58, 67.56],
  ["M9", 106.38, 151.56],
  ["M9", 106.38, 155.56],
  ["M9", 106.38, 159.56],
  ["M9", 106.38, 163.56],
  ["M9", 106.38, 167.56],
  ["M9", 95.58, 151.56],
  ["M9", 95.58, 155.56],
  ["M9", 95.58, 159.56],
  ["M9", 95.58, 163.56],
  ["M9", 95.58, 167.56],
  ["M9", 149.148, 101.56],
  ["M9", 149.148, 105.56],
  ["M9", 149.148, 109.56],
  ["M9", 149.148, 113.56],
  ["M9", 149.148, 117.56],
  ["M9", 203.148, 51.56],
  ["M9", 203.148, 55.56],
  ["M9", 203.148, 59.56],
  ["M9", 203.148, 63.56],
  ["M9", 203.148, 67.56],
  ["M9", 192.348, 51.56],
  ["M9", 192.348, 55.56],
  ["M9", 192.348, 59.56],
  ["M9", 192.348, 63.56],
  ["M9", 192.348, 67.56],
  ["M9", 203.148, 151.56],
  ["M9", 203.148, 155.56],
  ["M9", 203.148, 159.56],
  ["M9", 203.148, 163.56],
  ["M9", 203.148, 167.56],
  ["M9", 192.348, 151.56],
  ["M9", 192.348, 155.56],
  ["M9", 192.348, 159.56],
  ["M9", 192.348, 163.56],
  ["M9", 192.348, 167.56],
  ["M9", 256.716, 101.56],
  ["M9", 256.716, 105.56],
  ["M9", 256.716, 109.56],
  ["M9", 256.716, 113.56],
  ["M9", 256.716, 117.56],
  ["M9", 245.916, 101.56],
  ["M9", 245.916, 105.56],
  ["M9", 245.916, 109.56],
  ["M9", 245.916, 113.56],
  ["M9", 245.916, 117.56],
  ["M9", 299.916, 51.56],
  ["M9", 299.916, 55.56],
  ["M9", 299.916, 59.56],
  ["M9", 299.916, 63.56],
  ["M9", 299.916, 67.56],
  ["M9", 299.916, 151.56],
  ["M9", 299.916, 155.56],
  ["M9", 299.916, 159.56],
  ["M9", 299.916, 163.56],
  ["M9", 299.916, 167.56],
  ["M9", 353.484, 101.56],
  ["M9", 353.484, 105.56],
  ["M9", 353.484, 109.56],
  ["M9", 353.484, 113.56],
  ["M9", 353.484, 117.56],
  ["M9", 342.684, 101.56],
  ["M9", 342.684, 105.56],
  ["M9", 342.684, 109.56],
  ["M9", 342.684, 113.56],
  ["M9", 342.684, 117.56],
  ["M9", 407.484, 51.56],
  ["M9", 407.484, 55.56],
  ["M9", 407.484, 59.56],
  ["M9", 407.484, 63.56],
  ["M9", 407.484, 67.56],
  ["M9", 396.684, 51.56],
  ["M9", 396.684, 55.56],
  ["M9", 396.684, 59.56],
  ["M9", 396.684, 63.56],
  ["M9", 396.684, 67.56],
  ["M9", 407.484, 151.56],
  ["M9", 407.484, 155.56],
  ["M9", 407.484, 159.56],
  ["M9", 407.484, 163.56],
  ["M9", 407.484, 167.56],
  ["M9", 396.684, 151.56],
  ["M9", 396.684, 155.56],
  ["M9", 396.684, 159.56],
  ["M9", 396.684, 163.56],
  ["M9", 396.684, 167.56]
]
VSS = [
  ["M9", 57.78, 51.56],
  ["M9", 57.78, 55.56],
  ["M9", 57.78, 59.56],
  ["M9", 57.78, 63.56],
  ["M9", 57.78, 67.56],
  ["M9", 46.98, 51.56],
  ["M9", 46.98, 55.56],
  ["M9", 46.98, 59.56],
  ["M9", 46.98, 63.56],
  ["M9", 46.98, 67.56],
  ["M9", 57.78, 151.56],
  ["M9", 57.78, 155.56],
  ["M9", 57.78, 159.56],
  ["M9", 57.78, 163.56],
  ["M9", 57.78, 167.56],
  ["M9", 46.98, 151.56],
  ["M9", 46.98, 155.56],
  ["M9", 46.98, 159.56],
  ["M9", 46.98, 163.56],
  ["M9", 46.98, 167.56],
  ["M9", 106.38, 8.38],
  ["M9", 106.38, 12.38],
  ["M9", 106.38, 16.38],
  ["M9", 95.58, 8.38],
  ["M9", 95.58, 12.38],
  ["M9", 95.58, 16.38],
  ["M9", 100.98, 101.56],
  ["M9", 100.98, 105.56],
  ["M9", 100.98, 109.56],
  ["M9", 100.98, 113.56],
  ["M9", 100.98, 117.56],
  ["M9", 106.38, 201.56],
  ["M9", 106.38, 205.56],
  ["M9", 106.38, 209.56],
  ["M9", 106.38, 213.56],
  ["M9", 95.58, 201.56],
  ["M9", 95.58, 205.56],
  ["M9", 95.58, 209.56],
  ["M9", 95.58, 213.56],
  ["M9", 154.548, 51.56],
  ["M9", 154.548, 55.56],
  ["M9", 154.548, 59.56],
  ["M9", 154.548, 63.56],
  ["M9", 154.548, 67.56],
  ["M9", 143.748, 51.56],
  ["M9", 143.748, 55.56],
  ["M9", 143.748, 59.56],
  ["M9", 143.748, 63.56],
  ["M9", 143.748, 67.56],
  ["M9", 154.548, 151.56],
  ["M9", 154.548, 155.56],
  ["M9", 154.548, 159.56],
  ["M9", 154.548, 163.56],
  ["M9", 154.548, 167.56],
  ["M9", 143.748, 151.56],
  ["M9", 143.748, 155.56],
  ["M9", 143.748, 159.56],
  ["M9", 143.748, 163.56],
  ["M9", 143.748, 167.56],
  ["M9", 203.58, 8.38],
  ["M9", 203.58, 12.38],
  ["M9", 203.58, 16.38],
  ["M9", 192.78, 8.38],
  ["M9", 192.78, 12.38],
  ["M9", 192.78, 16.38],
  ["M9", 208.548, 101.56],
  ["M9", 208.548, 105.56],
  ["M9", 208.548, 109.56],
  ["M9", 208.548, 113.56],
  ["M9", 208.548, 117.56],
  ["M9", 197.748, 101.56],
  ["M9", 197.748, 105.56],
  ["M9", 197.748, 109.56],
  ["M9", 197.748, 113.56],
  ["M9", 197.748, 117.56],
  ["M9", 203.58, 201.56],
  ["M9", 203.58, 205.56],
  ["M9", 203.58, 209.56],
  ["M9", 203.58, 213.56],
  ["M9", 192.78, 201.56],
  ["M9", 192.78, 205.56],
  ["M9", 192.78, 209.56],
  ["M9", 192.78, 213.56],
  ["M9", 251.316, 51.56],
  ["M9", 251.316, 55.56],
  ["M9", 251.316, 59.56],
  ["M9", 251.316, 63.56],
  ["M9", 251.316, 67.56],
  ["M9", 251.316, 151.56],
  ["M9", 251.316, 155.56],
  ["M9", 251.316, 159.56],
  ["M9", 251.316, 163.56],
  ["M9", 251.316, 167.56],
  ["M9", 300.78, 8.38],
  ["M9", 300.78, 12.38],
  ["M9", 300.78, 16.38],
  ["M9", 305.316, 101.56],
  ["M9", 305.316, 105.56],
  ["M9", 305.316, 109.56],
  ["M9", 305.316, 113.56],
  ["M9", 305.316, 117.56],
  ["M9", 294.516, 101.56],
  ["M9", 294.516, 105.56],
  ["M9", 294.516, 109.56],
  ["M9", 294.516, 113.56],
  ["M9", 294.516, 117.56],
  ["M9", 300.78, 201.56],
  ["M9", 300.78, 205.56],
  ["M9", 300.78, 209.56],
  ["M9", 300.78, 213.56],
  ["M9", 348.084, 51.56],
  ["M9", 348.084, 55.56],
  ["M9", 348.084, 59.56],
  ["M9", 348.084, 63.56],
  ["M9", 348.084, 67.56],
  ["M9", 348.084, 151.56],
  ["M9", 348.084, 155.56],
  ["M9", 348.084, 159.56],
  ["M9", 348.084, 163.56],
  ["M9", 348.084, 167.56],
  ["M9", 397.98, 8.38],
  ["M9", 397.98, 12.38],
  ["M9", 397.98, 16.38],
  ["M9", 402.084, 101.56],
  ["M9", 402.084, 105.56],
  ["M9", 402.084, 109.56],
  ["M9", 402.084, 113.56],
  ["M9", 402.084, 117.56],
  ["M9", 391.284, 101.56],
  ["M9", 391.284, 105.56],
  ["M9", 391.284, 109.56],
  ["M9", 391.284, 113.56],
  ["M9", 391.284, 117.56],
  ["M9", 397.98, 201.56],
  ["M9", 397.98, 205.56],
  ["M9", 397.98, 209.56],
  ["M9", 397.98, 213.56]
]
