# written by flow/duisburg_taa/pdn.tcl from the M9 straps under the bumps
[power]
sources.VDD = [
  ["M9", 7.540, 2.430],
  ["M9", 7.540, 8.430],
  ["M9", 7.540, 14.430],
  ["M9", 17.540, 2.430],
  ["M9", 17.540, 8.430],
  ["M9", 17.540, 14.430],
  ["M9", 57.540, 2.430],
  ["M9", 57.540, 8.430],
  ["M9", 57.540, 14.430],
  ["M9", 67.540, 2.430],
  ["M9", 67.540, 8.430],
  ["M9", 67.540, 14.430],
  ["M9", 107.540, 2.430],
  ["M9", 107.540, 8.430],
  ["M9", 107.540, 14.430],
  ["M9", 117.540, 2.430],
  ["M9", 117.540, 8.430],
  ["M9", 117.540, 14.430],
  ["M9", 157.540, 2.430],
  ["M9", 157.540, 8.430],
  ["M9", 157.540, 14.430],
  ["M9", 167.540, 2.430],
  ["M9", 167.540, 8.430],
  ["M9", 167.540, 14.430],
  ["M9", 207.540, 2.430],
  ["M9", 207.540, 8.430],
  ["M9", 207.540, 14.430],
  ["M9", 217.540, 2.430],
  ["M9", 217.540, 8.430],
  ["M9", 217.540, 14.430],
  ["M9", 257.540, 2.430],
  ["M9", 257.540, 8.430],
  ["M9", 257.540, 14.430],
  ["M9", 267.540, 2.430],
  ["M9", 267.540, 8.430],
  ["M9", 267.540, 14.430],
  ["M9", 307.540, 2.430],
  ["M9", 307.540, 8.430],
  ["M9", 307.540, 14.430],
  ["M9", 317.540, 2.430],
  ["M9", 317.540, 8.430],
  ["M9", 317.540, 14.430],
  ["M9", 357.540, 2.430],
  ["M9", 357.540, 8.430],
  ["M9", 357.540, 14.430],
  ["M9", 367.540, 2.430],
  ["M9", 367.540, 8.430],
  ["M9", 367.540, 14.430],
  ["M9", 407.540, 2.430],
  ["M9", 407.540, 8.430],
  ["M9", 407.540, 14.430],
  ["M9", 417.540, 2.430],
  ["M9", 417.540, 8.430],
  ["M9", 417.540, 14.430],
  ["M9", 457.540, 2.430],
  ["M9", 457.540, 8.430],
  ["M9", 457.540, 14.430],
  ["M9", 467.540, 2.430],
  ["M9", 467.540, 8.430],
  ["M9", 467.540, 14.430],
  ["M9", 507.540, 2.430],
  ["M9", 507.540, 8.430],
  ["M9", 507.540, 14.430],
  ["M9", 517.540, 2.430],
  ["M9", 517.540, 8.430],
  ["M9", 517.540, 14.430],
  ["M9", 37.540, 27.430],
  ["M9", 37.540, 33.430],
  ["M9", 37.540, 39.430],
  ["M9", 87.540, 27.430],
  ["M9", 87.540, 33.430],
  ["M9", 87.540, 39.430],
  ["M9", 137.540, 27.430],
  ["M9", 137.540, 33.430],
  ["M9", 137.540, 39.430],
  ["M9", 187.540, 27.430],
  ["M9", 187.540, 33.430],
  ["M9", 187.540, 39.430],
  ["M9", 237.540, 27.430],
  ["M9", 237.540, 33.430],
  ["M9", 237.540, 39.430],
  ["M9", 287.540, 27.430],
  ["M9", 287.540, 33.430],
  ["M9", 287.540, 39.430],
  ["M9", 337.540, 27.430],
  ["M9", 337.540, 33.430],
  ["M9", 337.540, 39.430],
  ["M9", 387.540, 27.430],
  ["M9", 387.540, 33.430],
  ["M9", 387.540, 39.430],
  ["M9", 437.540, 27.430],
  ["M9", 437.540, 33.430],
  ["M9", 437.540, 39.430],
  ["M9", 487.540, 27.430],
  ["M9", 487.540, 33.430],
  ["M9", 487.540, 39.430],
  ["M9", 7.540, 52.430],
  ["M9", 7.540, 58.430],
  ["M9", 7.540, 64.430],
  ["M9", 17.540, 52.430],
  ["M9", 17.540, 58.430],
  ["M9", 17.540, 64.430],
  ["M9", 57.540, 52.430],
  ["M9", 57.540, 58.430],
  ["M9", 57.540, 64.430],
  ["M9", 67.540, 52.430],
  ["M9", 67.540, 58.430],
  ["M9", 67.540, 64.430],
  ["M9", 107.540, 52.430],
  ["M9", 107.540, 58.430],
  ["M9", 107.540, 64.430],
  ["M9", 117.540, 52.430],
  ["M9", 117.540, 58.430],
  ["M9", 117.540, 64.430],
  ["M9", 157.540, 52.430],
  ["M9", 157.540, 58.430],
  ["M9", 157.540, 64.430],
  ["M9", 167.540, 52.430],
  ["M9", 167.540, 58.430],
  ["M9", 167.540, 64.430],
  ["M9", 207.540, 52.430],
  ["M9", 207.540, 58.430],
  ["M9", 207.540, 64.430],
  ["M9", 217.540, 52.430],
  ["M9", 217.540, 58.430],
  ["M9", 217.540, 64.430],
  ["M9", 257.540, 52.430],
  ["M9", 257.540, 58.430],
  ["M9", 257.540, 64.430],
  ["M9", 267.540, 52.430],
  ["M9", 267.540, 58.430],
  ["M9", 267.540, 64.430],
  ["M9", 307.540, 52.430],
  ["M9", 307.540, 58.430],
  ["M9", 307.540, 64.430],
  ["M9", 317.540, 52.430],
  ["M9", 317.540, 58.430],
  ["M9", 317.540, 64.430],
  ["M9", 357.540, 52.430],
  ["M9", 357.540, 58.430],
  ["M9", 357.540, 64.430],
  ["M9", 367.540, 52.430],
  ["M9", 367.540, 58.430],
  ["M9", 367.540, 64.430],
  ["M9", 407.540, 52.430],
  ["M9", 407.540, 58.430],
  ["M9", 407.540, 64.430],
  ["M9", 417.540, 52.430],
  ["M9", 417.540, 58.430],
  ["M9", 417.540, 64.430],
  ["M9", 457.540, 52.430],
  ["M9", 457.540, 58.430],
  ["M9", 457.540, 64.430],
  ["M9", 467.540, 52.430],
  ["M9", 467.540, 58.430],
  ["M9", 467.540, 64.430],
  ["M9", 507.540, 52.430],
  ["M9", 507.540, 58.430],
  ["M9", 507.540, 64.430],
  ["M9", 517.540, 52.430],
  ["M9", 517.540, 58.430],
  ["M9", 517.540, 64.430],
  ["M9", 37.540, 77.430],
  ["M9", 37.540, 83.430],
  ["M9", 37.540, 89.430],
  ["M9", 87.540, 77.430],
  ["M9", 87.540, 83.430],
  ["M9", 87.540, 89.430],
  ["M9", 137.540, 77.430],
  ["M9", 137.540, 83.430],
  ["M9", 137.540, 89.430],
  ["M9", 187.540, 77.430],
  ["M9", 187.540, 83.430],
  ["M9", 187.540, 89.430],
  ["M9", 237.540, 77.430],
  ["M9", 237.540, 83.430],
  ["M9", 237.540, 89.430],
  ["M9", 287.540, 77.430],
  ["M9", 287.540, 83.430],
  ["M9", 287.540, 89.430],
  ["M9", 337.540, 77.430],
  ["M9", 337.540, 83.430],
  ["M9", 337.540, 89.430],
  ["M9", 387.540, 77.430],
  ["M9", 387.540, 83.430],
  ["M9", 387.540, 89.430],
  ["M9", 437.540, 77.430],
  ["M9", 437.540, 83.430],
  ["M9", 437.540, 89.430],
  ["M9", 487.540, 77.430],
  ["M9", 487.540, 83.430],
  ["M9", 487.540, 89.430],
  ["M9", 7.540, 102.430],
  ["M9", 7.540, 108.430],
  ["M9", 7.540, 114.430],
  ["M9", 17.540, 102.430],
  ["M9", 17.540, 108.430],
  ["M9", 17.540, 114.430],
  ["M9", 57.540, 102.430],
  ["M9", 57.540, 108.430],
  ["M9", 57.540, 114.430],
  ["M9", 67.540, 102.430],
  ["M9", 67.540, 108.430],
  ["M9", 67.540, 114.430],
  ["M9", 107.540, 102.430],
  ["M9", 107.540, 108.430],
  ["M9", 107.540, 114.430],
  ["M9", 117.540, 102.430],
  ["M9", 117.540, 108.430],
  ["M9", 117.540, 114.430],
  ["M9", 157.540, 102.430],
  ["M9", 157.540, 108.430],
  ["M9", 157.540, 114.430],
  ["M9", 167.540, 102.430],
  ["M9", 167.540, 108.430],
  ["M9", 167.540, 114.430],
  ["M9", 207.540, 102.430],
  ["M9", 207.540, 108.430],
  ["M9", 207.540, 114.430],
  ["M9", 217.540, 102.430],
  ["M9", 217.540, 108.430],
  ["M9", 217.540, 114.430],
  ["M9", 257.540, 102.430],
  ["M9", 257.540, 108.430],
  ["M9", 257.540, 114.430],
  ["M9", 267.540, 102.430],
  ["M9", 267.540, 108.430],
  ["M9", 267.540, 114.430],
  ["M9", 307.540, 102.430],
  ["M9", 307.540, 108.430],
  ["M9", 307.540, 114.430],
  ["M9", 317.540, 102.430],
  ["M9", 317.540, 108.430],
  ["M9", 317.540, 114.430],
  ["M9", 357.540, 102.430],
  ["M9", 357.540, 108.430],
  ["M9", 357.540, 114.430],
  ["M9", 367.540, 102.430],
  ["M9", 367.540, 108.430],
  ["M9", 367.540, 114.430],
  ["M9", 407.540, 102.430],
  ["M9", 407.540, 108.430],
  ["M9", 407.540, 114.430],
  ["M9", 417.540, 102.430],
  ["M9", 417.540, 108.430],
  ["M9", 417.540, 114.430],
  ["M9", 457.540, 102.430],
  ["M9", 457.540, 108.430],
  ["M9", 457.540, 114.430],
  ["M9", 467.540, 102.430],
  ["M9", 467.540, 108.430],
  ["M9", 467.540, 114.430],
  ["M9", 507.540, 102.430],
  ["M9", 507.540, 108.430],
  ["M9", 507.540, 114.430],
  ["M9", 517.540, 102.430],
  ["M9", 517.540, 108.430],
  ["M9", 517.540, 114.430],
  ["M9", 37.540, 127.430],
  ["M9", 37.540, 133.430],
  ["M9", 37.540, 139.430],
  ["M9", 87.540, 127.430],
  ["M9", 87.540, 133.430],
  ["M9", 87.540, 139.430],
  ["M9", 137.540, 127.430],
  ["M9", 137.540, 133.430],
  ["M9", 137.540, 139.430],
  ["M9", 187.540, 127.430],
  ["M9", 187.540, 133.430],
  ["M9", 187.540, 139.430],
  ["M9", 237.540, 127.430],
  ["M9", 237.540, 133.430],
  ["M9", 237.540, 139.430],
  ["M9", 287.540, 127.430],
  ["M9", 287.540, 133.430],
  ["M9", 287.540, 139.430],
  ["M9", 337.540, 127.430],
  ["M9", 337.540, 133.430],
  ["M9", 337.540, 139.430],
  ["M9", 387.540, 127.430],
  ["M9", 387.540, 133.430],
  ["M9", 387.540, 139.430],
  ["M9", 437.540, 127.430],
  ["M9", 437.540, 133.430],
  ["M9", 437.540, 139.430],
  ["M9", 487.540, 127.430],
  ["M9", 487.540, 133.430],
  ["M9", 487.540, 139.430],
  ["M9", 7.540, 152.430],
  ["M9", 7.540, 158.430],
  ["M9", 7.540, 164.430],
  ["M9", 17.540, 152.430],
  ["M9", 17.540, 158.430],
  ["M9", 17.540, 164.430],
  ["M9", 57.540, 152.430],
  ["M9", 57.540, 158.430],
  ["M9", 57.540, 164.430],
  ["M9", 67.540, 152.430],
  ["M9", 67.540, 158.430],
  ["M9", 67.540, 164.430],
  ["M9", 107.540, 152.430],
  ["M9", 107.540, 158.430],
  ["M9", 107.540, 164.430],
  ["M9", 117.540, 152.430],
  ["M9", 117.540, 158.430],
  ["M9", 117.540, 164.430],
  ["M9", 157.540, 152.430],
  ["M9", 157.540, 158.430],
  ["M9", 157.540, 164.430],
  ["M9", 167.540, 152.430],
  ["M9", 167.540, 158.430],
  ["M9", 167.540, 164.430],
  ["M9", 207.540, 152.430],
  ["M9", 207.540, 158.430],
  ["M9", 207.540, 164.430],
  ["M9", 217.540, 152.430],
  ["M9", 217.540, 158.430],
  ["M9", 217.540, 164.430],
  ["M9", 257.540, 152.430],
  ["M9", 257.540, 158.430],
  ["M9", 257.540, 164.430],
  ["M9", 267.540, 152.430],
  ["M9", 267.540, 158.430],
  ["M9", 267.540, 164.430],
  ["M9", 307.540, 152.430],
  ["M9", 307.540, 158.430],
  ["M9", 307.540, 164.430],
  ["M9", 317.540, 152.430],
  ["M9", 317.540, 158.430],
  ["M9", 317.540, 164.430],
  ["M9", 357.540, 152.430],
  ["M9", 357.540, 158.430],
  ["M9", 357.540, 164.430],
  ["M9", 367.540, 152.430],
  ["M9", 367.540, 158.430],
  ["M9", 367.540, 164.430],
  ["M9", 407.540, 152.430],
  ["M9", 407.540, 158.430],
  ["M9", 407.540, 164.430],
  ["M9", 417.540, 152.430],
  ["M9", 417.540, 158.430],
  ["M9", 417.540, 164.430],
  ["M9", 457.540, 152.430],
  ["M9", 457.540, 158.430],
  ["M9", 457.540, 164.430],
  ["M9", 467.540, 152.430],
  ["M9", 467.540, 158.430],
  ["M9", 467.540, 164.430],
  ["M9", 507.540, 152.430],
  ["M9", 507.540, 158.430],
  ["M9", 507.540, 164.430],
  ["M9", 517.540, 152.430],
  ["M9", 517.540, 158.430],
  ["M9", 517.540, 164.430],
]
sources.VSS = [
  ["M9", 32.540, 2.430],
  ["M9", 32.540, 8.430],
  ["M9", 32.540, 14.430],
  ["M9", 42.540, 2.430],
  ["M9", 42.540, 8.430],
  ["M9", 42.540, 14.430],
  ["M9", 82.540, 2.430],
  ["M9", 82.540, 8.430],
  ["M9", 82.540, 14.430],
  ["M9", 92.540, 2.430],
  ["M9", 92.540, 8.430],
  ["M9", 92.540, 14.430],
  ["M9", 132.540, 2.430],
  ["M9", 132.540, 8.430],
  ["M9", 132.540, 14.430],
  ["M9", 142.540, 2.430],
  ["M9", 142.540, 8.430],
  ["M9", 142.540, 14.430],
  ["M9", 182.540, 2.430],
  ["M9", 182.540, 8.430],
  ["M9", 182.540, 14.430],
  ["M9", 192.540, 2.430],
  ["M9", 192.540, 8.430],
  ["M9", 192.540, 14.430],
  ["M9", 232.540, 2.430],
  ["M9", 232.540, 8.430],
  ["M9", 232.540, 14.430],
  ["M9", 242.540, 2.430],
  ["M9", 242.540, 8.430],
  ["M9", 242.540, 14.430],
  ["M9", 282.540, 2.430],
  ["M9", 282.540, 8.430],
  ["M9", 282.540, 14.430],
  ["M9", 292.540, 2.430],
  ["M9", 292.540, 8.430],
  ["M9", 292.540, 14.430],
  ["M9", 332.540, 2.430],
  ["M9", 332.540, 8.430],
  ["M9", 332.540, 14.430],
  ["M9", 342.540, 2.430],
  ["M9", 342.540, 8.430],
  ["M9", 342.540, 14.430],
  ["M9", 382.540, 2.430],
  ["M9", 382.540, 8.430],
  ["M9", 382.540, 14.430],
  ["M9", 392.540, 2.430],
  ["M9", 392.540, 8.430],
  ["M9", 392.540, 14.430],
  ["M9", 432.540, 2.430],
  ["M9", 432.540, 8.430],
  ["M9", 432.540, 14.430],
  ["M9", 442.540, 2.430],
  ["M9", 442.540, 8.430],
  ["M9", 442.540, 14.430],
  ["M9", 482.540, 2.430],
  ["M9", 482.540, 8.430],
  ["M9", 482.540, 14.430],
  ["M9", 492.540, 2.430],
  ["M9", 492.540, 8.430],
  ["M9", 492.540, 14.430],
  ["M9", 12.540, 27.430],
  ["M9", 12.540, 33.430],
  ["M9", 12.540, 39.430],
  ["M9", 62.540, 27.430],
  ["M9", 62.540, 33.430],
  ["M9", 62.540, 39.430],
  ["M9", 112.540, 27.430],
  ["M9", 112.540, 33.430],
  ["M9", 112.540, 39.430],
  ["M9", 162.540, 27.430],
  ["M9", 162.540, 33.430],
  ["M9", 162.540, 39.430],
  ["M9", 212.540, 27.430],
  ["M9", 212.540, 33.430],
  ["M9", 212.540, 39.430],
  ["M9", 262.540, 27.430],
  ["M9", 262.540, 33.430],
  ["M9", 262.540, 39.430],
  ["M9", 312.540, 27.430],
  ["M9", 312.540, 33.430],
  ["M9", 312.540, 39.430],
  ["M9", 362.540, 27.430],
  ["M9", 362.540, 33.430],
  ["M9", 362.540, 39.430],
  ["M9", 412.540, 27.430],
  ["M9", 412.540, 33.430],
  ["M9", 412.540, 39.430],
  ["M9", 462.540, 27.430],
  ["M9", 462.540, 33.430],
  ["M9", 462.540, 39.430],
  ["M9", 512.540, 27.430],
  ["M9", 512.540, 33.430],
  ["M9", 512.540, 39.430],
  ["M9", 32.540, 52.430],
  ["M9", 32.540, 58.430],
  ["M9", 32.540, 64.430],
  ["M9", 42.540, 52.430],
  ["M9", 42.540, 58.430],
  ["M9", 42.540, 64.430],
  ["M9", 82.540, 52.430],
  ["M9", 82.540, 58.430],
  ["M9", 82.540, 64.430],
  ["M9", 92.540, 52.430],
  ["M9", 92.540, 58.430],
  ["M9", 92.540, 64.430],
  ["M9", 132.540, 52.430],
  ["M9", 132.540, 58.430],
  ["M9", 132.540, 64.430],
  ["M9", 142.540, 52.430],
  ["M9", 142.540, 58.430],
  ["M9", 142.540, 64.430],
  ["M9", 182.540, 52.430],
  ["M9", 182.540, 58.430],
  ["M9", 182.540, 64.430],
  ["M9", 192.540, 52.430],
  ["M9", 192.540, 58.430],
  ["M9", 192.540, 64.430],
  ["M9", 232.540, 52.430],
  ["M9", 232.540, 58.430],
  ["M9", 232.540, 64.430],
  ["M9", 242.540, 52.430],
  ["M9", 242.540, 58.430],
  ["M9", 242.540, 64.430],
  ["M9", 282.540, 52.430],
  ["M9", 282.540, 58.430],
  ["M9", 282.540, 64.430],
  ["M9", 292.540, 52.430],
  ["M9", 292.540, 58.430],
  ["M9", 292.540, 64.430],
  ["M9", 332.540, 52.430],
  ["M9", 332.540, 58.430],
  ["M9", 332.540, 64.430],
  ["M9", 342.540, 52.430],
  ["M9", 342.540, 58.430],
  ["M9", 342.540, 64.430],
  ["M9", 382.540, 52.430],
  ["M9", 382.540, 58.430],
  ["M9", 382.540, 64.430],
  ["M9", 392.540, 52.430],
  ["M9", 392.540, 58.430],
  ["M9", 392.540, 64.430],
  ["M9", 432.540, 52.430],
  ["M9", 432.540, 58.430],
  ["M9", 432.540, 64.430],
  ["M9", 442.540, 52.430],
  ["M9", 442.540, 58.430],
  ["M9", 442.540, 64.430],
  ["M9", 482.540, 52.430],
  ["M9", 482.540, 58.430],
  ["M9", 482.540, 64.430],
  ["M9", 492.540, 52.430],
  ["M9", 492.540, 58.430],
  ["M9", 492.540, 64.430],
  ["M9", 12.540, 77.430],
  ["M9", 12.540, 83.430],
  ["M9", 12.540, 89.430],
  ["M9", 62.540, 77.430],
  ["M9", 62.540, 83.430],
  ["M9", 62.540, 89.430],
  ["M9", 112.540, 77.430],
  ["M9", 112.540, 83.430],
  ["M9", 112.540, 89.430],
  ["M9", 162.540, 77.430],
  ["M9", 162.540, 83.430],
  ["M9", 162.540, 89.430],
  ["M9", 212.540, 77.430],
  ["M9", 212.540, 83.430],
  ["M9", 212.540, 89.430],
  ["M9", 262.540, 77.430],
  ["M9", 262.540, 83.430],
  ["M9", 262.540, 89.430],
  ["M9", 312.540, 77.430],
  ["M9", 312.540, 83.430],
  ["M9", 312.540, 89.430],
  ["M9", 362.540, 77.430],
  ["M9", 362.540, 83.430],
  ["M9", 362.540, 89.430],
  ["M9", 412.540, 77.430],
  ["M9", 412.540, 83.430],
  ["M9", 412.540, 89.430],
  ["M9", 462.540, 77.430],
  ["M9", 462.540, 83.430],
  ["M9", 462.540, 89.430],
  ["M9", 512.540, 77.430],
  ["M9", 512.540, 83.430],
  ["M9", 512.540, 89.430],
  ["M9", 32.540, 102.430],
  ["M9", 32.540, 108.430],
  ["M9", 32.540, 114.430],
  ["M9", 42.540, 102.430],
  ["M9", 42.540, 108.430],
  ["M9", 42.540, 114.430],
  ["M9", 82.540, 102.430],
  ["M9", 82.540, 108.430],
  ["M9", 82.540, 114.430],
  ["M9", 92.540, 102.430],
  ["M9", 92.540, 108.430],
  ["M9", 92.540, 114.430],
  ["M9", 132.540, 102.430],
  ["M9", 132.540, 108.430],
  ["M9", 132.540, 114.430],
  ["M9", 142.540, 102.430],
  ["M9", 142.540, 108.430],
  ["M9", 142.540, 114.430],
  ["M9", 182.540, 102.430],
  ["M9", 182.540, 108.430],
  ["M9", 182.540, 114.430],
  ["M9", 192.540, 102.430],
  ["M9", 192.540, 108.430],
  ["M9", 192.540, 114.430],
  ["M9", 232.540, 102.430],
  ["M9", 232.540, 108.430],
  ["M9", 232.540, 114.430],
  ["M9", 242.540, 102.430],
  ["M9", 242.540, 108.430],
  ["M9", 242.540, 114.430],
  ["M9", 282.540, 102.430],
  ["M9", 282.540, 108.430],
  ["M9", 282.540, 114.430],
  ["M9", 292.540, 102.430],
  ["M9", 292.540, 108.430],
  ["M9", 292.540, 114.430],
  ["M9", 332.540, 102.430],
  ["M9", 332.540, 108.430],
  ["M9", 332.540, 114.430],
  ["M9", 342.540, 102.430],
  ["M9", 342.540, 108.430],
  ["M9", 342.540, 114.430],
  ["M9", 382.540, 102.430],
  ["M9", 382.540, 108.430],
  ["M9", 382.540, 114.430],
  ["M9", 392.540, 102.430],
  ["M9", 392.540, 108.430],
  ["M9", 392.540, 114.430],
  ["M9", 432.540, 102.430],
  ["M9", 432.540, 108.430],
  ["M9", 432.540, 114.430],
  ["M9", 442.540, 102.430],
  ["M9", 442.540, 108.430],
  ["M9", 442.540, 114.430],
  ["M9", 482.540, 102.430],
  ["M9", 482.540, 108.430],
  ["M9", 482.540, 114.430],
  ["M9", 492.540, 102.430],
  ["M9", 492.540, 108.430],
  ["M9", 492.540, 114.430],
  ["M9", 12.540, 127.430],
  ["M9", 12.540, 133.430],
  ["M9", 12.540, 139.430],
  ["M9", 62.540, 127.430],
  ["M9", 62.540, 133.430],
  ["M9", 62.540, 139.430],
  ["M9", 112.540, 127.430],
  ["M9", 112.540, 133.430],
  ["M9", 112.540, 139.430],
  ["M9", 162.540, 127.430],
  ["M9", 162.540, 133.430],
  ["M9", 162.540, 139.430],
  ["M9", 212.540, 127.430],
  ["M9", 212.540, 133.430],
  ["M9", 212.540, 139.430],
  ["M9", 262.540, 127.430],
  ["M9", 262.540, 133.430],
  ["M9", 262.540, 139.430],
  ["M9", 312.540, 127.430],
  ["M9", 312.540, 133.430],
  ["M9", 312.540, 139.430],
  ["M9", 362.540, 127.430],
  ["M9", 362.540, 133.430],
  ["M9", 362.540, 139.430],
  ["M9", 412.540, 127.430],
  ["M9", 412.540, 133.430],
  ["M9", 412.540, 139.430],
  ["M9", 462.540, 127.430],
  ["M9", 462.540, 133.430],
  ["M9", 462.540, 139.430],
  ["M9", 512.540, 127.430],
  ["M9", 512.540, 133.430],
  ["M9", 512.540, 139.430],
  ["M9", 32.540, 152.430],
  ["M9", 32.540, 158.430],
  ["M9", 32.540, 164.430],
  ["M9", 42.540, 152.430],
  ["M9", 42.540, 158.430],
  ["M9", 42.540, 164.430],
  ["M9", 82.540, 152.430],
  ["M9", 82.540, 158.430],
  ["M9", 82.540, 164.430],
  ["M9", 92.540, 152.430],
  ["M9", 92.540, 158.430],
  ["M9", 92.540, 164.430],
  ["M9", 132.540, 152.430],
  ["M9", 132.540, 158.430],
  ["M9", 132.540, 164.430],
  ["M9", 142.540, 152.430],
  ["M9", 142.540, 158.430],
  ["M9", 142.540, 164.430],
  ["M9", 182.540, 152.430],
  ["M9", 182.540, 158.430],
  ["M9", 182.540, 164.430],
  ["M9", 192.540, 152.430],
  ["M9", 192.540, 158.430],
  ["M9", 192.540, 164.430],
  ["M9", 232.540, 152.430],
  ["M9", 232.540, 158.430],
  ["M9", 232.540, 164.430],
  ["M9", 242.540, 152.430],
  ["M9", 242.540, 158.430],
  ["M9", 242.540, 164.430],
  ["M9", 282.540, 152.430],
  ["M9", 282.540, 158.430],
  ["M9", 282.540, 164.430],
  ["M9", 292.540, 152.430],
  ["M9", 292.540, 158.430],
  ["M9", 292.540, 164.430],
  ["M9", 332.540, 152.430],
  ["M9", 332.540, 158.430],
  ["M9", 332.540, 164.430],
  ["M9", 342.540, 152.430],
  ["M9", 342.540, 158.430],
  ["M9", 342.540, 164.430],
  ["M9", 382.540, 152.430],
  ["M9", 382.540, 158.430],
  ["M9", 382.540, 164.430],
  ["M9", 392.540, 152.430],
  ["M9", 392.540, 158.430],
  ["M9", 392.540, 164.430],
  ["M9", 432.540, 152.430],
  ["M9", 432.540, 158.430],
  ["M9", 432.540, 164.430],
  ["M9", 442.540, 152.430],
  ["M9", 442.540, 158.430],
  ["M9", 442.540, 164.430],
  ["M9", 482.540, 152.430],
  ["M9", 482.540, 158.430],
  ["M9", 482.540, 164.430],
  ["M9", 492.540, 152.430],
  ["M9", 492.540, 158.430],
  ["M9", 492.540, 164.430],
]
