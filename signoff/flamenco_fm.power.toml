# Supply feed points under the bumps of flamenco_fm, written by
# flow/flamenco_fm/bumps.py from the top's floorplan database.

[power]
sources.VDD = [
    ["M9", 41.455, 19.000],
    ["M9", 41.455, 23.000],
    ["M9", 41.455, 27.000],
    ["M9", 41.455, 31.000],
    ["M9", 41.455, 69.000],
    ["M9", 41.455, 73.000],
    ["M9", 41.455, 77.000],
    ["M9", 41.455, 81.000],
    ["M9", 41.455, 119.000],
    ["M9", 41.455, 123.000],
    ["M9", 41.455, 127.000],
    ["M9", 41.455, 131.000],
    ["M9", 41.455, 169.000],
    ["M9", 41.455, 173.000],
    ["M9", 41.455, 177.000],
    ["M9", 41.455, 181.000],
    ["M9", 41.455, 219.000],
    ["M9", 41.455, 223.000],
    ["M9", 41.455, 227.000],
    ["M9", 41.455, 231.000],
    ["M9", 41.455, 269.000],
    ["M9", 41.455, 273.000],
    ["M9", 41.455, 277.000],
    ["M9", 41.455, 281.000],
    ["M9", 41.455, 319.000],
    ["M9", 41.455, 323.000],
    ["M9", 41.455, 327.000],
    ["M9", 41.455, 331.000],
    ["M9", 91.455, 19.000],
    ["M9", 91.455, 23.000],
    ["M9", 91.455, 27.000],
    ["M9", 91.455, 31.000],
    ["M9", 91.455, 69.000],
    ["M9", 91.455, 73.000],
    ["M9", 91.455, 77.000],
    ["M9", 91.455, 81.000],
    ["M9", 91.455, 119.000],
    ["M9", 91.455, 123.000],
    ["M9", 91.455, 127.000],
    ["M9", 91.455, 131.000],
    ["M9", 91.455, 169.000],
    ["M9", 91.455, 173.000],
    ["M9", 91.455, 177.000],
    ["M9", 91.455, 181.000],
    ["M9", 91.455, 219.000],
    ["M9", 91.455, 223.000],
    ["M9", 91.455, 227.000],
    ["M9", 91.455, 231.000],
    ["M9", 91.455, 269.000],
    ["M9", 91.455, 273.000],
    ["M9", 91.455, 277.000],
    ["M9", 91.455, 281.000],
    ["M9", 91.455, 319.000],
    ["M9", 91.455, 323.000],
    ["M9", 91.455, 327.000],
    ["M9", 91.455, 331.000],
    ["M9", 141.455, 19.000],
    ["M9", 141.455, 23.000],
    ["M9", 141.455, 27.000],
    ["M9", 141.455, 31.000],
    ["M9", 141.455, 69.000],
    ["M9", 141.455, 73.000],
    ["M9", 141.455, 77.000],
    ["M9", 141.455, 81.000],
    ["M9", 141.455, 119.000],
    ["M9", 141.455, 123.000],
    ["M9", 141.455, 127.000],
    ["M9", 141.455, 131.000],
    ["M9", 141.455, 169.000],
    ["M9", 141.455, 173.000],
    ["M9", 141.455, 177.000],
    ["M9", 141.455, 181.000],
    ["M9", 141.455, 219.000],
    ["M9", 141.455, 223.000],
    ["M9", 141.455, 227.000],
    ["M9", 141.455, 231.000],
    ["M9", 141.455, 269.000],
    ["M9", 141.455, 273.000],
    ["M9", 141.455, 277.000],
    ["M9", 141.455, 281.000],
    ["M9", 141.455, 319.000],
    ["M9", 141.455, 323.000],
    ["M9", 141.455, 327.000],
    ["M9", 141.455, 331.000],
    ["M9", 191.455, 19.000],
    ["M9", 191.455, 23.000],
    ["M9", 191.455, 27.000],
    ["M9", 191.455, 31.000],
    ["M9", 191.455, 69.000],
    ["M9", 191.455, 73.000],
    ["M9", 191.455, 77.000],
    ["M9", 191.455, 81.000],
    ["M9", 191.455, 119.000],
    ["M9", 191.455, 123.000],
    ["M9", 191.455, 127.000],
    ["M9", 191.455, 131.000],
    ["M9", 191.455, 169.000],
    ["M9", 191.455, 173.000],
    ["M9", 191.455, 177.000],
    ["M9", 191.455, 181.000],
    ["M9", 191.455, 219.000],
    ["M9", 191.455, 223.000],
    ["M9", 191.455, 227.000],
    ["M9", 191.455, 231.000],
    ["M9", 191.455, 269.000],
    ["M9", 191.455, 273.000],
    ["M9", 191.455, 277.000],
    ["M9", 191.455, 281.000],
    ["M9", 191.455, 319.000],
    ["M9", 191.455, 323.000],
    ["M9", 191.455, 327.000],
    ["M9", 191.455, 331.000],
    ["M9", 241.455, 19.000],
    ["M9", 241.455, 23.000],
    ["M9", 241.455, 27.000],
    ["M9", 241.455, 31.000],
    ["M9", 241.455, 69.000],
    ["M9", 241.455, 73.000],
    ["M9", 241.455, 77.000],
    ["M9", 241.455, 81.000],
    ["M9", 241.455, 119.000],
    ["M9", 241.455, 123.000],
    ["M9", 241.455, 127.000],
    ["M9", 241.455, 131.000],
    ["M9", 241.455, 169.000],
    ["M9", 241.455, 173.000],
    ["M9", 241.455, 177.000],
    ["M9", 241.455, 181.000],
    ["M9", 241.455, 219.000],
    ["M9", 241.455, 223.000],
    ["M9", 241.455, 227.000],
    ["M9", 241.455, 231.000],
    ["M9", 241.455, 269.000],
    ["M9", 241.455, 273.000],
    ["M9", 241.455, 277.000],
    ["M9", 241.455, 281.000],
    ["M9", 241.455, 319.000],
    ["M9", 241.455, 323.000],
    ["M9", 241.455, 327.000],
    ["M9", 241.455, 331.000],
    ["M9", 291.455, 19.000],
    ["M9", 291.455, 23.000],
    ["M9", 291.455, 27.000],
    ["M9", 291.455, 31.000],
    ["M9", 291.455, 69.000],
    ["M9", 291.455, 73.000],
    ["M9", 291.455, 77.000],
    ["M9", 291.455, 81.000],
    ["M9", 291.455, 119.000],
    ["M9", 291.455, 123.000],
    ["M9", 291.455, 127.000],
    ["M9", 291.455, 131.000],
    ["M9", 291.455, 169.000],
    ["M9", 291.455, 173.000],
    ["M9", 291.455, 177.000],
    ["M9", 291.455, 181.000],
    ["M9", 291.455, 219.000],
    ["M9", 291.455, 223.000],
    ["M9", 291.455, 227.000],
    ["M9", 291.455, 231.000],
    ["M9", 291.455, 269.000],
    ["M9", 291.455, 273.000],
    ["M9", 291.455, 277.000],
    ["M9", 291.455, 281.000],
    ["M9", 291.455, 319.000],
    ["M9", 291.455, 323.000],
    ["M9", 291.455, 327.000],
    ["M9", 291.455, 331.000],
    ["M9", 341.455, 19.000],
    ["M9", 341.455, 23.000],
    ["M9", 341.455, 27.000],
    ["M9", 341.455, 31.000],
    ["M9", 341.455, 69.000],
    ["M9", 341.455, 73.000],
    ["M9", 341.455, 77.000],
    ["M9", 341.455, 81.000],
    ["M9", 341.455, 119.000],
    ["M9", 341.455, 123.000],
    ["M9", 341.455, 127.000],
    ["M9", 341.455, 131.000],
    ["M9", 341.455, 169.000],
    ["M9", 341.455, 173.000],
    ["M9", 341.455, 177.000],
    ["M9", 341.455, 181.000],
    ["M9", 341.455, 219.000],
    ["M9", 341.455, 223.000],
    ["M9", 341.455, 227.000],
    ["M9", 341.455, 231.000],
    ["M9", 341.455, 269.000],
    ["M9", 341.455, 273.000],
    ["M9", 341.455, 277.000],
    ["M9", 341.455, 281.000],
    ["M9", 341.455, 319.000],
    ["M9", 341.455, 323.000],
    ["M9", 341.455, 327.000],
    ["M9", 341.455, 331.000],
    ["M9", 391.455, 19.000],
    ["M9", 391.455, 23.000],
    ["M9", 391.455, 27.000],
    ["M9", 391.455, 31.000],
    ["M9", 391.455, 69.000],
    ["M9", 391.455, 73.000],
    ["M9", 391.455, 77.000],
    ["M9", 391.455, 81.000],
    ["M9", 391.455, 119.000],
    ["M9", 391.455, 123.000],
    ["M9", 391.455, 127.000],
    ["M9", 391.455, 131.000],
    ["M9", 391.455, 169.000],
    ["M9", 391.455, 173.000],
    ["M9", 391.455, 177.000],
    ["M9", 391.455, 181.000],
    ["M9", 391.455, 219.000],
    ["M9", 391.455, 223.000],
    ["M9", 391.455, 227.000],
    ["M9", 391.455, 231.000],
    ["M9", 391.455, 269.000],
    ["M9", 391.455, 273.000],
    ["M9", 391.455, 277.000],
    ["M9", 391.455, 281.000],
    ["M9", 391.455, 319.000],
    ["M9", 391.455, 323.000],
    ["M9", 391.455, 327.000],
    ["M9", 391.455, 331.000],
    ["M9", 441.455, 19.000],
    ["M9", 441.455, 23.000],
    ["M9", 441.455, 27.000],
    ["M9", 441.455, 31.000],
    ["M9", 441.455, 69.000],
    ["M9", 441.455, 73.000],
    ["M9", 441.455, 77.000],
    ["M9", 441.455, 81.000],
    ["M9", 441.455, 119.000],
    ["M9", 441.455, 123.000],
    ["M9", 441.455, 127.000],
    ["M9", 441.455, 131.000],
    ["M9", 441.455, 169.000],
    ["M9", 441.455, 173.000],
    ["M9", 441.455, 177.000],
    ["M9", 441.455, 181.000],
    ["M9", 441.455, 219.000],
    ["M9", 441.455, 223.000],
    ["M9", 441.455, 227.000],
    ["M9", 441.455, 231.000],
    ["M9", 441.455, 269.000],
    ["M9", 441.455, 273.000],
    ["M9", 441.455, 277.000],
    ["M9", 441.455, 281.000],
    ["M9", 441.455, 319.000],
    ["M9", 441.455, 323.000],
    ["M9", 441.455, 327.000],
    ["M9", 441.455, 331.000]
]
sources.VSS = [
    ["M9", 44.580, 44.000],
    ["M9", 44.580, 48.000],
    ["M9", 44.580, 52.000],
    ["M9", 44.580, 56.000],
    ["M9", 44.580, 94.000],
    ["M9", 44.580, 98.000],
    ["M9", 44.580, 102.000],
    ["M9", 44.580, 106.000],
    ["M9", 44.580, 144.000],
    ["M9", 44.580, 148.000],
    ["M9", 44.580, 152.000],
    ["M9", 44.580, 156.000],
    ["M9", 44.580, 194.000],
    ["M9", 44.580, 198.000],
    ["M9", 44.580, 202.000],
    ["M9", 44.580, 206.000],
    ["M9", 44.580, 244.000],
    ["M9", 44.580, 248.000],
    ["M9", 44.580, 252.000],
    ["M9", 44.580, 256.000],
    ["M9", 44.580, 294.000],
    ["M9", 44.580, 298.000],
    ["M9", 44.580, 302.000],
    ["M9", 44.580, 306.000],
    ["M9", 44.580, 344.000],
    ["M9", 44.580, 348.000],
    ["M9", 44.580, 352.000],
    ["M9", 44.580, 356.000],
    ["M9", 94.580, 44.000],
    ["M9", 94.580, 48.000],
    ["M9", 94.580, 52.000],
    ["M9", 94.580, 56.000],
    ["M9", 94.580, 94.000],
    ["M9", 94.580, 98.000],
    ["M9", 94.580, 102.000],
    ["M9", 94.580, 106.000],
    ["M9", 94.580, 144.000],
    ["M9", 94.580, 148.000],
    ["M9", 94.580, 152.000],
    ["M9", 94.580, 156.000],
    ["M9", 94.580, 194.000],
    ["M9", 94.580, 198.000],
    ["M9", 94.580, 202.000],
    ["M9", 94.580, 206.000],
    ["M9", 94.580, 244.000],
    ["M9", 94.580, 248.000],
    ["M9", 94.580, 252.000],
    ["M9", 94.580, 256.000],
    ["M9", 94.580, 294.000],
    ["M9", 94.580, 298.000],
    ["M9", 94.580, 302.000],
    ["M9", 94.580, 306.000],
    ["M9", 94.580, 344.000],
    ["M9", 94.580, 348.000],
    ["M9", 94.580, 352.000],
    ["M9", 94.580, 356.000],
    ["M9", 144.580, 44.000],
    ["M9", 144.580, 48.000],
    ["M9", 144.580, 52.000],
    ["M9", 144.580, 56.000],
    ["M9", 144.580, 94.000],
    ["M9", 144.580, 98.000],
    ["M9", 144.580, 102.000],
    ["M9", 144.580, 106.000],
    ["M9", 144.580, 144.000],
    ["M9", 144.580, 148.000],
    ["M9", 144.580, 152.000],
    ["M9", 144.580, 156.000],
    ["M9", 144.580, 194.000],
    ["M9", 144.580, 198.000],
    ["M9", 144.580, 202.000],
    ["M9", 144.580, 206.000],
    ["M9", 144.580, 244.000],
    ["M9", 144.580, 248.000],
    ["M9", 144.580, 252.000],
    ["M9", 144.580, 256.000],
    ["M9", 144.580, 294.000],
    ["M9", 144.580, 298.000],
    ["M9", 144.580, 302.000],
    ["M9", 144.580, 306.000],
    ["M9", 144.580, 344.000],
    ["M9", 144.580, 348.000],
    ["M9", 144.580, 352.000],
    ["M9", 144.580, 356.000],
    ["M9", 194.580, 44.000],
    ["M9", 194.580, 48.000],
    ["M9", 194.580, 52.000],
    ["M9", 194.580, 56.000],
    ["M9", 194.580, 94.000],
    ["M9", 194.580, 98.000],
    ["M9", 194.580, 102.000],
    ["M9", 194.580, 106.000],
    ["M9", 194.580, 144.000],
    ["M9", 194.580, 148.000],
    ["M9", 194.580, 152.000],
    ["M9", 194.580, 156.000],
    ["M9", 194.580, 194.000],
    ["M9", 194.580, 198.000],
    ["M9", 194.580, 202.000],
    ["M9", 194.580, 206.000],
    ["M9", 194.580, 244.000],
    ["M9", 194.580, 248.000],
    ["M9", 194.580, 252.000],
    ["M9", 194.580, 256.000],
    ["M9", 194.580, 294.000],
    ["M9", 194.580, 298.000],
    ["M9", 194.580, 302.000],
    ["M9", 194.580, 306.000],
    ["M9", 194.580, 344.000],
    ["M9", 194.580, 348.000],
    ["M9", 194.580, 352.000],
    ["M9", 194.580, 356.000],
    ["M9", 244.580, 44.000],
    ["M9", 244.580, 48.000],
    ["M9", 244.580, 52.000],
    ["M9", 244.580, 56.000],
    ["M9", 244.580, 94.000],
    ["M9", 244.580, 98.000],
    ["M9", 244.580, 102.000],
    ["M9", 244.580, 106.000],
    ["M9", 244.580, 144.000],
    ["M9", 244.580, 148.000],
    ["M9", 244.580, 152.000],
    ["M9", 244.580, 156.000],
    ["M9", 244.580, 194.000],
    ["M9", 244.580, 198.000],
    ["M9", 244.580, 202.000],
    ["M9", 244.580, 206.000],
    ["M9", 244.580, 244.000],
    ["M9", 244.580, 248.000],
    ["M9", 244.580, 252.000],
    ["M9", 244.580, 256.000],
    ["M9", 244.580, 294.000],
    ["M9", 244.580, 298.000],
    ["M9", 244.580, 302.000],
    ["M9", 244.580, 306.000],
    ["M9", 244.580, 344.000],
    ["M9", 244.580, 348.000],
    ["M9", 244.580, 352.000],
    ["M9", 244.580, 356.000],
    ["M9", 294.580, 44.000],
    ["M9", 294.580, 48.000],
    ["M9", 294.580, 52.000],
    ["M9", 294.580, 56.000],
    ["M9", 294.580, 94.000],
    ["M9", 294.580, 98.000],
    ["M9", 294.580, 102.000],
    ["M9", 294.580, 106.000],
    ["M9", 294.580, 144.000],
    ["M9", 294.580, 148.000],
    ["M9", 294.580, 152.000],
    ["M9", 294.580, 156.000],
    ["M9", 294.580, 194.000],
    ["M9", 294.580, 198.000],
    ["M9", 294.580, 202.000],
    ["M9", 294.580, 206.000],
    ["M9", 294.580, 244.000],
    ["M9", 294.580, 248.000],
    ["M9", 294.580, 252.000],
    ["M9", 294.580, 256.000],
    ["M9", 294.580, 294.000],
    ["M9", 294.580, 298.000],
    ["M9", 294.580, 302.000],
    ["M9", 294.580, 306.000],
    ["M9", 294.580, 344.000],
    ["M9", 294.580, 348.000],
    ["M9", 294.580, 352.000],
    ["M9", 294.580, 356.000],
    ["M9", 344.580, 44.000],
    ["M9", 344.580, 48.000],
    ["M9", 344.580, 52.000],
    ["M9", 344.580, 56.000],
    ["M9", 344.580, 94.000],
    ["M9", 344.580, 98.000],
    ["M9", 344.580, 102.000],
    ["M9", 344.580, 106.000],
    ["M9", 344.580, 144.000],
    ["M9", 344.580, 148.000],
    ["M9", 344.580, 152.000],
    ["M9", 344.580, 156.000],
    ["M9", 344.580, 194.000],
    ["M9", 344.580, 198.000],
    ["M9", 344.580, 202.000],
    ["M9", 344.580, 206.000],
    ["M9", 344.580, 244.000],
    ["M9", 344.580, 248.000],
    ["M9", 344.580, 252.000],
    ["M9", 344.580, 256.000],
    ["M9", 344.580, 294.000],
    ["M9", 344.580, 298.000],
    ["M9", 344.580, 302.000],
    ["M9", 344.580, 306.000],
    ["M9", 344.580, 344.000],
    ["M9", 344.580, 348.000],
    ["M9", 344.580, 352.000],
    ["M9", 344.580, 356.000],
    ["M9", 394.580, 44.000],
    ["M9", 394.580, 48.000],
    ["M9", 394.580, 52.000],
    ["M9", 394.580, 56.000],
    ["M9", 394.580, 94.000],
    ["M9", 394.580, 98.000],
    ["M9", 394.580, 102.000],
    ["M9", 394.580, 106.000],
    ["M9", 394.580, 144.000],
    ["M9", 394.580, 148.000],
    ["M9", 394.580, 152.000],
    ["M9", 394.580, 156.000],
    ["M9", 394.580, 194.000],
    ["M9", 394.580, 198.000],
    ["M9", 394.580, 202.000],
    ["M9", 394.580, 206.000],
    ["M9", 394.580, 244.000],
    ["M9", 394.580, 248.000],
    ["M9", 394.580, 252.000],
    ["M9", 394.580, 256.000],
    ["M9", 394.580, 294.000],
    ["M9", 394.580, 298.000],
    ["M9", 394.580, 302.000],
    ["M9", 394.580, 306.000],
    ["M9", 394.580, 344.000],
    ["M9", 394.580, 348.000],
    ["M9", 394.580, 352.000],
    ["M9", 394.580, 356.000],
    ["M9", 444.580, 44.000],
    ["M9", 444.580, 48.000],
    ["M9", 444.580, 52.000],
    ["M9", 444.580, 56.000],
    ["M9", 444.580, 94.000],
    ["M9", 444.580, 98.000],
    ["M9", 444.580, 102.000],
    ["M9", 444.580, 106.000],
    ["M9", 444.580, 144.000],
    ["M9", 444.580, 148.000],
    ["M9", 444.580, 152.000],
    ["M9", 444.580, 156.000],
    ["M9", 444.580, 194.000],
    ["M9", 444.580, 198.000],
    ["M9", 444.580, 202.000],
    ["M9", 444.580, 206.000],
    ["M9", 444.580, 244.000],
    ["M9", 444.580, 248.000],
    ["M9", 444.580, 252.000],
    ["M9", 444.580, 256.000],
    ["M9", 444.580, 294.000],
    ["M9", 444.580, 298.000],
    ["M9", 444.580, 302.000],
    ["M9", 444.580, 306.000],
    ["M9", 444.580, 344.000],
    ["M9", 444.580, 348.000],
    ["M9", 444.580, 352.000],
    ["M9", 444.580, 356.000]
]
