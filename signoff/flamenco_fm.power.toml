# Supply feed points under the bumps of flamenco_fm, written by
# flow/flamenco_fm/bumps.py from the top's floorplan database.

[power]
sources.VDD = [
    ["M9", 19.580, 19.000],
    ["M9", 19.580, 23.000],
    ["M9", 19.580, 27.000],
    ["M9", 19.580, 31.000],
    ["M9", 19.580, 69.000],
    ["M9", 19.580, 73.000],
    ["M9", 19.580, 77.000],
    ["M9", 19.580, 81.000],
    ["M9", 19.580, 119.000],
    ["M9", 19.580, 123.000],
    ["M9", 19.580, 127.000],
    ["M9", 19.580, 131.000],
    ["M9", 19.580, 169.000],
    ["M9", 19.580, 173.000],
    ["M9", 19.580, 177.000],
    ["M9", 19.580, 181.000],
    ["M9", 19.580, 219.000],
    ["M9", 19.580, 223.000],
    ["M9", 19.580, 227.000],
    ["M9", 19.580, 231.000],
    ["M9", 19.580, 269.000],
    ["M9", 19.580, 273.000],
    ["M9", 19.580, 277.000],
    ["M9", 19.580, 281.000],
    ["M9", 69.580, 19.000],
    ["M9", 69.580, 23.000],
    ["M9", 69.580, 27.000],
    ["M9", 69.580, 31.000],
    ["M9", 69.580, 69.000],
    ["M9", 69.580, 73.000],
    ["M9", 69.580, 77.000],
    ["M9", 69.580, 81.000],
    ["M9", 69.580, 119.000],
    ["M9", 69.580, 123.000],
    ["M9", 69.580, 127.000],
    ["M9", 69.580, 131.000],
    ["M9", 69.580, 169.000],
    ["M9", 69.580, 173.000],
    ["M9", 69.580, 177.000],
    ["M9", 69.580, 181.000],
    ["M9", 69.580, 219.000],
    ["M9", 69.580, 223.000],
    ["M9", 69.580, 227.000],
    ["M9", 69.580, 231.000],
    ["M9", 69.580, 269.000],
    ["M9", 69.580, 273.000],
    ["M9", 69.580, 277.000],
    ["M9", 69.580, 281.000],
    ["M9", 119.580, 19.000],
    ["M9", 119.580, 23.000],
    ["M9", 119.580, 27.000],
    ["M9", 119.580, 31.000],
    ["M9", 119.580, 69.000],
    ["M9", 119.580, 73.000],
    ["M9", 119.580, 77.000],
    ["M9", 119.580, 81.000],
    ["M9", 119.580, 119.000],
    ["M9", 119.580, 123.000],
    ["M9", 119.580, 127.000],
    ["M9", 119.580, 131.000],
    ["M9", 119.580, 169.000],
    ["M9", 119.580, 173.000],
    ["M9", 119.580, 177.000],
    ["M9", 119.580, 181.000],
    ["M9", 119.580, 219.000],
    ["M9", 119.580, 223.000],
    ["M9", 119.580, 227.000],
    ["M9", 119.580, 231.000],
    ["M9", 119.580, 269.000],
    ["M9", 119.580, 273.000],
    ["M9", 119.580, 277.000],
    ["M9", 119.580, 281.000],
    ["M9", 169.580, 19.000],
    ["M9", 169.580, 23.000],
    ["M9", 169.580, 27.000],
    ["M9", 169.580, 31.000],
    ["M9", 169.580, 69.000],
    ["M9", 169.580, 73.000],
    ["M9", 169.580, 77.000],
    ["M9", 169.580, 81.000],
    ["M9", 169.580, 119.000],
    ["M9", 169.580, 123.000],
    ["M9", 169.580, 127.000],
    ["M9", 169.580, 131.000],
    ["M9", 169.580, 169.000],
    ["M9", 169.580, 173.000],
    ["M9", 169.580, 177.000],
    ["M9", 169.580, 181.000],
    ["M9", 169.580, 219.000],
    ["M9", 169.580, 223.000],
    ["M9", 169.580, 227.000],
    ["M9", 169.580, 231.000],
    ["M9", 169.580, 269.000],
    ["M9", 169.580, 273.000],
    ["M9", 169.580, 277.000],
    ["M9", 169.580, 281.000],
    ["M9", 219.580, 19.000],
    ["M9", 219.580, 23.000],
    ["M9", 219.580, 27.000],
    ["M9", 219.580, 31.000],
    ["M9", 219.580, 69.000],
    ["M9", 219.580, 73.000],
    ["M9", 219.580, 77.000],
    ["M9", 219.580, 81.000],
    ["M9", 219.580, 119.000],
    ["M9", 219.580, 123.000],
    ["M9", 219.580, 127.000],
    ["M9", 219.580, 131.000],
    ["M9", 219.580, 169.000],
    ["M9", 219.580, 173.000],
    ["M9", 219.580, 177.000],
    ["M9", 219.580, 181.000],
    ["M9", 219.580, 219.000],
    ["M9", 219.580, 223.000],
    ["M9", 219.580, 227.000],
    ["M9", 219.580, 231.000],
    ["M9", 219.580, 269.000],
    ["M9", 219.580, 273.000],
    ["M9", 219.580, 277.000],
    ["M9", 219.580, 281.000],
    ["M9", 269.580, 19.000],
    ["M9", 269.580, 23.000],
    ["M9", 269.580, 27.000],
    ["M9", 269.580, 31.000],
    ["M9", 269.580, 69.000],
    ["M9", 269.580, 73.000],
    ["M9", 269.580, 77.000],
    ["M9", 269.580, 81.000],
    ["M9", 269.580, 119.000],
    ["M9", 269.580, 123.000],
    ["M9", 269.580, 127.000],
    ["M9", 269.580, 131.000],
    ["M9", 269.580, 169.000],
    ["M9", 269.580, 173.000],
    ["M9", 269.580, 177.000],
    ["M9", 269.580, 181.000],
    ["M9", 269.580, 219.000],
    ["M9", 269.580, 223.000],
    ["M9", 269.580, 227.000],
    ["M9", 269.580, 231.000],
    ["M9", 269.580, 269.000],
    ["M9", 269.580, 273.000],
    ["M9", 269.580, 277.000],
    ["M9", 269.580, 281.000],
    ["M9", 319.580, 19.000],
    ["M9", 319.580, 23.000],
    ["M9", 319.580, 27.000],
    ["M9", 319.580, 31.000],
    ["M9", 319.580, 69.000],
    ["M9", 319.580, 73.000],
    ["M9", 319.580, 77.000],
    ["M9", 319.580, 81.000],
    ["M9", 319.580, 119.000],
    ["M9", 319.580, 123.000],
    ["M9", 319.580, 127.000],
    ["M9", 319.580, 131.000],
    ["M9", 319.580, 169.000],
    ["M9", 319.580, 173.000],
    ["M9", 319.580, 177.000],
    ["M9", 319.580, 181.000],
    ["M9", 319.580, 219.000],
    ["M9", 319.580, 223.000],
    ["M9", 319.580, 227.000],
    ["M9", 319.580, 231.000],
    ["M9", 319.580, 269.000],
    ["M9", 319.580, 273.000],
    ["M9", 319.580, 277.000],
    ["M9", 319.580, 281.000],
    ["M9", 369.580, 19.000],
    ["M9", 369.580, 23.000],
    ["M9", 369.580, 27.000],
    ["M9", 369.580, 31.000],
    ["M9", 369.580, 69.000],
    ["M9", 369.580, 73.000],
    ["M9", 369.580, 77.000],
    ["M9", 369.580, 81.000],
    ["M9", 369.580, 119.000],
    ["M9", 369.580, 123.000],
    ["M9", 369.580, 127.000],
    ["M9", 369.580, 131.000],
    ["M9", 369.580, 169.000],
    ["M9", 369.580, 173.000],
    ["M9", 369.580, 177.000],
    ["M9", 369.580, 181.000],
    ["M9", 369.580, 219.000],
    ["M9", 369.580, 223.000],
    ["M9", 369.580, 227.000],
    ["M9", 369.580, 231.000],
    ["M9", 369.580, 269.000],
    ["M9", 369.580, 273.000],
    ["M9", 369.580, 277.000],
    ["M9", 369.580, 281.000],
    ["M9", 419.580, 19.000],
    ["M9", 419.580, 23.000],
    ["M9", 419.580, 27.000],
    ["M9", 419.580, 31.000],
    ["M9", 419.580, 69.000],
    ["M9", 419.580, 73.000],
    ["M9", 419.580, 77.000],
    ["M9", 419.580, 81.000],
    ["M9", 419.580, 119.000],
    ["M9", 419.580, 123.000],
    ["M9", 419.580, 127.000],
    ["M9", 419.580, 131.000],
    ["M9", 419.580, 169.000],
    ["M9", 419.580, 173.000],
    ["M9", 419.580, 177.000],
    ["M9", 419.580, 181.000],
    ["M9", 419.580, 219.000],
    ["M9", 419.580, 223.000],
    ["M9", 419.580, 227.000],
    ["M9", 419.580, 231.000],
    ["M9", 419.580, 269.000],
    ["M9", 419.580, 273.000],
    ["M9", 419.580, 277.000],
    ["M9", 419.580, 281.000]
]
sources.VSS = [
    ["M9", 32.080, 44.000],
    ["M9", 32.080, 48.000],
    ["M9", 32.080, 52.000],
    ["M9", 32.080, 56.000],
    ["M9", 32.080, 94.000],
    ["M9", 32.080, 98.000],
    ["M9", 32.080, 102.000],
    ["M9", 32.080, 106.000],
    ["M9", 32.080, 144.000],
    ["M9", 32.080, 148.000],
    ["M9", 32.080, 152.000],
    ["M9", 32.080, 156.000],
    ["M9", 32.080, 194.000],
    ["M9", 32.080, 198.000],
    ["M9", 32.080, 202.000],
    ["M9", 32.080, 206.000],
    ["M9", 32.080, 244.000],
    ["M9", 32.080, 248.000],
    ["M9", 32.080, 252.000],
    ["M9", 32.080, 256.000],
    ["M9", 32.080, 294.000],
    ["M9", 32.080, 298.000],
    ["M9", 32.080, 302.000],
    ["M9", 32.080, 306.000],
    ["M9", 82.080, 44.000],
    ["M9", 82.080, 48.000],
    ["M9", 82.080, 52.000],
    ["M9", 82.080, 56.000],
    ["M9", 82.080, 94.000],
    ["M9", 82.080, 98.000],
    ["M9", 82.080, 102.000],
    ["M9", 82.080, 106.000],
    ["M9", 82.080, 144.000],
    ["M9", 82.080, 148.000],
    ["M9", 82.080, 152.000],
    ["M9", 82.080, 156.000],
    ["M9", 82.080, 194.000],
    ["M9", 82.080, 198.000],
    ["M9", 82.080, 202.000],
    ["M9", 82.080, 206.000],
    ["M9", 82.080, 244.000],
    ["M9", 82.080, 248.000],
    ["M9", 82.080, 252.000],
    ["M9", 82.080, 256.000],
    ["M9", 82.080, 294.000],
    ["M9", 82.080, 298.000],
    ["M9", 82.080, 302.000],
    ["M9", 82.080, 306.000],
    ["M9", 132.080, 44.000],
    ["M9", 132.080, 48.000],
    ["M9", 132.080, 52.000],
    ["M9", 132.080, 56.000],
    ["M9", 132.080, 94.000],
    ["M9", 132.080, 98.000],
    ["M9", 132.080, 102.000],
    ["M9", 132.080, 106.000],
    ["M9", 132.080, 144.000],
    ["M9", 132.080, 148.000],
    ["M9", 132.080, 152.000],
    ["M9", 132.080, 156.000],
    ["M9", 132.080, 194.000],
    ["M9", 132.080, 198.000],
    ["M9", 132.080, 202.000],
    ["M9", 132.080, 206.000],
    ["M9", 132.080, 244.000],
    ["M9", 132.080, 248.000],
    ["M9", 132.080, 252.000],
    ["M9", 132.080, 256.000],
    ["M9", 132.080, 294.000],
    ["M9", 132.080, 298.000],
    ["M9", 132.080, 302.000],
    ["M9", 132.080, 306.000],
    ["M9", 182.080, 44.000],
    ["M9", 182.080, 48.000],
    ["M9", 182.080, 52.000],
    ["M9", 182.080, 56.000],
    ["M9", 182.080, 94.000],
    ["M9", 182.080, 98.000],
    ["M9", 182.080, 102.000],
    ["M9", 182.080, 106.000],
    ["M9", 182.080, 144.000],
    ["M9", 182.080, 148.000],
    ["M9", 182.080, 152.000],
    ["M9", 182.080, 156.000],
    ["M9", 182.080, 194.000],
    ["M9", 182.080, 198.000],
    ["M9", 182.080, 202.000],
    ["M9", 182.080, 206.000],
    ["M9", 182.080, 244.000],
    ["M9", 182.080, 248.000],
    ["M9", 182.080, 252.000],
    ["M9", 182.080, 256.000],
    ["M9", 182.080, 294.000],
    ["M9", 182.080, 298.000],
    ["M9", 182.080, 302.000],
    ["M9", 182.080, 306.000],
    ["M9", 232.080, 44.000],
    ["M9", 232.080, 48.000],
    ["M9", 232.080, 52.000],
    ["M9", 232.080, 56.000],
    ["M9", 232.080, 94.000],
    ["M9", 232.080, 98.000],
    ["M9", 232.080, 102.000],
    ["M9", 232.080, 106.000],
    ["M9", 232.080, 144.000],
    ["M9", 232.080, 148.000],
    ["M9", 232.080, 152.000],
    ["M9", 232.080, 156.000],
    ["M9", 232.080, 194.000],
    ["M9", 232.080, 198.000],
    ["M9", 232.080, 202.000],
    ["M9", 232.080, 206.000],
    ["M9", 232.080, 244.000],
    ["M9", 232.080, 248.000],
    ["M9", 232.080, 252.000],
    ["M9", 232.080, 256.000],
    ["M9", 232.080, 294.000],
    ["M9", 232.080, 298.000],
    ["M9", 232.080, 302.000],
    ["M9", 232.080, 306.000],
    ["M9", 282.080, 44.000],
    ["M9", 282.080, 48.000],
    ["M9", 282.080, 52.000],
    ["M9", 282.080, 56.000],
    ["M9", 282.080, 94.000],
    ["M9", 282.080, 98.000],
    ["M9", 282.080, 102.000],
    ["M9", 282.080, 106.000],
    ["M9", 282.080, 144.000],
    ["M9", 282.080, 148.000],
    ["M9", 282.080, 152.000],
    ["M9", 282.080, 156.000],
    ["M9", 282.080, 194.000],
    ["M9", 282.080, 198.000],
    ["M9", 282.080, 202.000],
    ["M9", 282.080, 206.000],
    ["M9", 282.080, 244.000],
    ["M9", 282.080, 248.000],
    ["M9", 282.080, 252.000],
    ["M9", 282.080, 256.000],
    ["M9", 282.080, 294.000],
    ["M9", 282.080, 298.000],
    ["M9", 282.080, 302.000],
    ["M9", 282.080, 306.000],
    ["M9", 332.080, 44.000],
    ["M9", 332.080, 48.000],
    ["M9", 332.080, 52.000],
    ["M9", 332.080, 56.000],
    ["M9", 332.080, 94.000],
    ["M9", 332.080, 98.000],
    ["M9", 332.080, 102.000],
    ["M9", 332.080, 106.000],
    ["M9", 332.080, 144.000],
    ["M9", 332.080, 148.000],
    ["M9", 332.080, 152.000],
    ["M9", 332.080, 156.000],
    ["M9", 332.080, 194.000],
    ["M9", 332.080, 198.000],
    ["M9", 332.080, 202.000],
    ["M9", 332.080, 206.000],
    ["M9", 332.080, 244.000],
    ["M9", 332.080, 248.000],
    ["M9", 332.080, 252.000],
    ["M9", 332.080, 256.000],
    ["M9", 332.080, 294.000],
    ["M9", 332.080, 298.000],
    ["M9", 332.080, 302.000],
    ["M9", 332.080, 306.000],
    ["M9", 382.080, 44.000],
    ["M9", 382.080, 48.000],
    ["M9", 382.080, 52.000],
    ["M9", 382.080, 56.000],
    ["M9", 382.080, 94.000],
    ["M9", 382.080, 98.000],
    ["M9", 382.080, 102.000],
    ["M9", 382.080, 106.000],
    ["M9", 382.080, 144.000],
    ["M9", 382.080, 148.000],
    ["M9", 382.080, 152.000],
    ["M9", 382.080, 156.000],
    ["M9", 382.080, 194.000],
    ["M9", 382.080, 198.000],
    ["M9", 382.080, 202.000],
    ["M9", 382.080, 206.000],
    ["M9", 382.080, 244.000],
    ["M9", 382.080, 248.000],
    ["M9", 382.080, 252.000],
    ["M9", 382.080, 256.000],
    ["M9", 382.080, 294.000],
    ["M9", 382.080, 298.000],
    ["M9", 382.080, 302.000],
    ["M9", 382.080, 306.000]
]
