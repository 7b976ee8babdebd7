# Supply feed points under the bumps of flamenco_fm, written by
# flow/flamenco_fm/bumps.py from the top's floorplan database.

[power]
sources.VDD = [
    ["M9", 47.705, 19.000],
    ["M9", 47.705, 23.000],
    ["M9", 47.705, 27.000],
    ["M9", 47.705, 31.000],
    ["M9", 47.705, 69.000],
    ["M9", 47.705, 73.000],
    ["M9", 47.705, 77.000],
    ["M9", 47.705, 81.000],
    ["M9", 47.705, 119.000],
    ["M9", 47.705, 123.000],
    ["M9", 47.705, 127.000],
    ["M9", 47.705, 131.000],
    ["M9", 47.705, 169.000],
    ["M9", 47.705, 173.000],
    ["M9", 47.705, 177.000],
    ["M9", 47.705, 181.000],
    ["M9", 47.705, 219.000],
    ["M9", 47.705, 223.000],
    ["M9", 47.705, 227.000],
    ["M9", 47.705, 231.000],
    ["M9", 47.705, 269.000],
    ["M9", 47.705, 273.000],
    ["M9", 47.705, 277.000],
    ["M9", 47.705, 281.000],
    ["M9", 47.705, 319.000],
    ["M9", 47.705, 323.000],
    ["M9", 47.705, 327.000],
    ["M9", 47.705, 331.000],
    ["M9", 97.705, 19.000],
    ["M9", 97.705, 23.000],
    ["M9", 97.705, 27.000],
    ["M9", 97.705, 31.000],
    ["M9", 97.705, 69.000],
    ["M9", 97.705, 73.000],
    ["M9", 97.705, 77.000],
    ["M9", 97.705, 81.000],
    ["M9", 97.705, 119.000],
    ["M9", 97.705, 123.000],
    ["M9", 97.705, 127.000],
    ["M9", 97.705, 131.000],
    ["M9", 97.705, 169.000],
    ["M9", 97.705, 173.000],
    ["M9", 97.705, 177.000],
    ["M9", 97.705, 181.000],
    ["M9", 97.705, 219.000],
    ["M9", 97.705, 223.000],
    ["M9", 97.705, 227.000],
    ["M9", 97.705, 231.000],
    ["M9", 97.705, 269.000],
    ["M9", 97.705, 273.000],
    ["M9", 97.705, 277.000],
    ["M9", 97.705, 281.000],
    ["M9", 97.705, 319.000],
    ["M9", 97.705, 323.000],
    ["M9", 97.705, 327.000],
    ["M9", 97.705, 331.000],
    ["M9", 147.705, 19.000],
    ["M9", 147.705, 23.000],
    ["M9", 147.705, 27.000],
    ["M9", 147.705, 31.000],
    ["M9", 147.705, 69.000],
    ["M9", 147.705, 73.000],
    ["M9", 147.705, 77.000],
    ["M9", 147.705, 81.000],
    ["M9", 147.705, 119.000],
    ["M9", 147.705, 123.000],
    ["M9", 147.705, 127.000],
    ["M9", 147.705, 131.000],
    ["M9", 147.705, 169.000],
    ["M9", 147.705, 173.000],
    ["M9", 147.705, 177.000],
    ["M9", 147.705, 181.000],
    ["M9", 147.705, 219.000],
    ["M9", 147.705, 223.000],
    ["M9", 147.705, 227.000],
    ["M9", 147.705, 231.000],
    ["M9", 147.705, 269.000],
    ["M9", 147.705, 273.000],
    ["M9", 147.705, 277.000],
    ["M9", 147.705, 281.000],
    ["M9", 147.705, 319.000],
    ["M9", 147.705, 323.000],
    ["M9", 147.705, 327.000],
    ["M9", 147.705, 331.000],
    ["M9", 197.705, 19.000],
    ["M9", 197.705, 23.000],
    ["M9", 197.705, 27.000],
    ["M9", 197.705, 31.000],
    ["M9", 197.705, 69.000],
    ["M9", 197.705, 73.000],
    ["M9", 197.705, 77.000],
    ["M9", 197.705, 81.000],
    ["M9", 197.705, 119.000],
    ["M9", 197.705, 123.000],
    ["M9", 197.705, 127.000],
    ["M9", 197.705, 131.000],
    ["M9", 197.705, 169.000],
    ["M9", 197.705, 173.000],
    ["M9", 197.705, 177.000],
    ["M9", 197.705, 181.000],
    ["M9", 197.705, 219.000],
    ["M9", 197.705, 223.000],
    ["M9", 197.705, 227.000],
    ["M9", 197.705, 231.000],
    ["M9", 197.705, 269.000],
    ["M9", 197.705, 273.000],
    ["M9", 197.705, 277.000],
    ["M9", 197.705, 281.000],
    ["M9", 197.705, 319.000],
    ["M9", 197.705, 323.000],
    ["M9", 197.705, 327.000],
    ["M9", 197.705, 331.000],
    ["M9", 247.705, 19.000],
    ["M9", 247.705, 23.000],
    ["M9", 247.705, 27.000],
    ["M9", 247.705, 31.000],
    ["M9", 247.705, 69.000],
    ["M9", 247.705, 73.000],
    ["M9", 247.705, 77.000],
    ["M9", 247.705, 81.000],
    ["M9", 247.705, 119.000],
    ["M9", 247.705, 123.000],
    ["M9", 247.705, 127.000],
    ["M9", 247.705, 131.000],
    ["M9", 247.705, 169.000],
    ["M9", 247.705, 173.000],
    ["M9", 247.705, 177.000],
    ["M9", 247.705, 181.000],
    ["M9", 247.705, 219.000],
    ["M9", 247.705, 223.000],
    ["M9", 247.705, 227.000],
    ["M9", 247.705, 231.000],
    ["M9", 247.705, 269.000],
    ["M9", 247.705, 273.000],
    ["M9", 247.705, 277.000],
    ["M9", 247.705, 281.000],
    ["M9", 247.705, 319.000],
    ["M9", 247.705, 323.000],
    ["M9", 247.705, 327.000],
    ["M9", 247.705, 331.000],
    ["M9", 297.705, 19.000],
    ["M9", 297.705, 23.000],
    ["M9", 297.705, 27.000],
    ["M9", 297.705, 31.000],
    ["M9", 297.705, 69.000],
    ["M9", 297.705, 73.000],
    ["M9", 297.705, 77.000],
    ["M9", 297.705, 81.000],
    ["M9", 297.705, 119.000],
    ["M9", 297.705, 123.000],
    ["M9", 297.705, 127.000],
    ["M9", 297.705, 131.000],
    ["M9", 297.705, 169.000],
    ["M9", 297.705, 173.000],
    ["M9", 297.705, 177.000],
    ["M9", 297.705, 181.000],
    ["M9", 297.705, 219.000],
    ["M9", 297.705, 223.000],
    ["M9", 297.705, 227.000],
    ["M9", 297.705, 231.000],
    ["M9", 297.705, 269.000],
    ["M9", 297.705, 273.000],
    ["M9", 297.705, 277.000],
    ["M9", 297.705, 281.000],
    ["M9", 297.705, 319.000],
    ["M9", 297.705, 323.000],
    ["M9", 297.705, 327.000],
    ["M9", 297.705, 331.000],
    ["M9", 347.705, 19.000],
    ["M9", 347.705, 23.000],
    ["M9", 347.705, 27.000],
    ["M9", 347.705, 31.000],
    ["M9", 347.705, 69.000],
    ["M9", 347.705, 73.000],
    ["M9", 347.705, 77.000],
    ["M9", 347.705, 81.000],
    ["M9", 347.705, 119.000],
    ["M9", 347.705, 123.000],
    ["M9", 347.705, 127.000],
    ["M9", 347.705, 131.000],
    ["M9", 347.705, 169.000],
    ["M9", 347.705, 173.000],
    ["M9", 347.705, 177.000],
    ["M9", 347.705, 181.000],
    ["M9", 347.705, 219.000],
    ["M9", 347.705, 223.000],
    ["M9", 347.705, 227.000],
    ["M9", 347.705, 231.000],
    ["M9", 347.705, 269.000],
    ["M9", 347.705, 273.000],
    ["M9", 347.705, 277.000],
    ["M9", 347.705, 281.000],
    ["M9", 347.705, 319.000],
    ["M9", 347.705, 323.000],
    ["M9", 347.705, 327.000],
    ["M9", 347.705, 331.000],
    ["M9", 397.705, 19.000],
    ["M9", 397.705, 23.000],
    ["M9", 397.705, 27.000],
    ["M9", 397.705, 31.000],
    ["M9", 397.705, 69.000],
    ["M9", 397.705, 73.000],
    ["M9", 397.705, 77.000],
    ["M9", 397.705, 81.000],
    ["M9", 397.705, 119.000],
    ["M9", 397.705, 123.000],
    ["M9", 397.705, 127.000],
    ["M9", 397.705, 131.000],
    ["M9", 397.705, 169.000],
    ["M9", 397.705, 173.000],
    ["M9", 397.705, 177.000],
    ["M9", 397.705, 181.000],
    ["M9", 397.705, 219.000],
    ["M9", 397.705, 223.000],
    ["M9", 397.705, 227.000],
    ["M9", 397.705, 231.000],
    ["M9", 397.705, 269.000],
    ["M9", 397.705, 273.000],
    ["M9", 397.705, 277.000],
    ["M9", 397.705, 281.000],
    ["M9", 397.705, 319.000],
    ["M9", 397.705, 323.000],
    ["M9", 397.705, 327.000],
    ["M9", 397.705, 331.000],
    ["M9", 447.705, 19.000],
    ["M9", 447.705, 23.000],
    ["M9", 447.705, 27.000],
    ["M9", 447.705, 31.000],
    ["M9", 447.705, 69.000],
    ["M9", 447.705, 73.000],
    ["M9", 447.705, 77.000],
    ["M9", 447.705, 81.000],
    ["M9", 447.705, 119.000],
    ["M9", 447.705, 123.000],
    ["M9", 447.705, 127.000],
    ["M9", 447.705, 131.000],
    ["M9", 447.705, 169.000],
    ["M9", 447.705, 173.000],
    ["M9", 447.705, 177.000],
    ["M9", 447.705, 181.000],
    ["M9", 447.705, 219.000],
    ["M9", 447.705, 223.000],
    ["M9", 447.705, 227.000],
    ["M9", 447.705, 231.000],
    ["M9", 447.705, 269.000],
    ["M9", 447.705, 273.000],
    ["M9", 447.705, 277.000],
    ["M9", 447.705, 281.000],
    ["M9", 447.705, 319.000],
    ["M9", 447.705, 323.000],
    ["M9", 447.705, 327.000],
    ["M9", 447.705, 331.000]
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
