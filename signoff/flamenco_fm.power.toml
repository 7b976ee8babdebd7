# Supply feed points under the bumps of flamenco_fm, written by
# flow/flamenco_fm/bumps.py from the top's floorplan database.

[power]
sources.VDD = [
    ["M9", 13.330, 19.000],
    ["M9", 13.330, 23.000],
    ["M9", 13.330, 27.000],
    ["M9", 13.330, 31.000],
    ["M9", 13.330, 69.000],
    ["M9", 13.330, 73.000],
    ["M9", 13.330, 77.000],
    ["M9", 13.330, 81.000],
    ["M9", 13.330, 119.000],
    ["M9", 13.330, 123.000],
    ["M9", 13.330, 127.000],
    ["M9", 13.330, 131.000],
    ["M9", 13.330, 169.000],
    ["M9", 13.330, 173.000],
    ["M9", 13.330, 177.000],
    ["M9", 13.330, 181.000],
    ["M9", 13.330, 219.000],
    ["M9", 13.330, 223.000],
    ["M9", 13.330, 227.000],
    ["M9", 13.330, 231.000],
    ["M9", 13.330, 269.000],
    ["M9", 13.330, 273.000],
    ["M9", 13.330, 277.000],
    ["M9", 13.330, 281.000],
    ["M9", 63.330, 19.000],
    ["M9", 63.330, 23.000],
    ["M9", 63.330, 27.000],
    ["M9", 63.330, 31.000],
    ["M9", 63.330, 69.000],
    ["M9", 63.330, 73.000],
    ["M9", 63.330, 77.000],
    ["M9", 63.330, 81.000],
    ["M9", 63.330, 119.000],
    ["M9", 63.330, 123.000],
    ["M9", 63.330, 127.000],
    ["M9", 63.330, 131.000],
    ["M9", 63.330, 169.000],
    ["M9", 63.330, 173.000],
    ["M9", 63.330, 177.000],
    ["M9", 63.330, 181.000],
    ["M9", 63.330, 219.000],
    ["M9", 63.330, 223.000],
    ["M9", 63.330, 227.000],
    ["M9", 63.330, 231.000],
    ["M9", 63.330, 269.000],
    ["M9", 63.330, 273.000],
    ["M9", 63.330, 277.000],
    ["M9", 63.330, 281.000],
    ["M9", 113.330, 19.000],
    ["M9", 113.330, 23.000],
    ["M9", 113.330, 27.000],
    ["M9", 113.330, 31.000],
    ["M9", 113.330, 69.000],
    ["M9", 113.330, 73.000],
    ["M9", 113.330, 77.000],
    ["M9", 113.330, 81.000],
    ["M9", 113.330, 119.000],
    ["M9", 113.330, 123.000],
    ["M9", 113.330, 127.000],
    ["M9", 113.330, 131.000],
    ["M9", 113.330, 169.000],
    ["M9", 113.330, 173.000],
    ["M9", 113.330, 177.000],
    ["M9", 113.330, 181.000],
    ["M9", 113.330, 219.000],
    ["M9", 113.330, 223.000],
    ["M9", 113.330, 227.000],
    ["M9", 113.330, 231.000],
    ["M9", 113.330, 269.000],
    ["M9", 113.330, 273.000],
    ["M9", 113.330, 277.000],
    ["M9", 113.330, 281.000],
    ["M9", 163.330, 19.000],
    ["M9", 163.330, 23.000],
    ["M9", 163.330, 27.000],
    ["M9", 163.330, 31.000],
    ["M9", 163.330, 69.000],
    ["M9", 163.330, 73.000],
    ["M9", 163.330, 77.000],
    ["M9", 163.330, 81.000],
    ["M9", 163.330, 119.000],
    ["M9", 163.330, 123.000],
    ["M9", 163.330, 127.000],
    ["M9", 163.330, 131.000],
    ["M9", 163.330, 169.000],
    ["M9", 163.330, 173.000],
    ["M9", 163.330, 177.000],
    ["M9", 163.330, 181.000],
    ["M9", 163.330, 219.000],
    ["M9", 163.330, 223.000],
    ["M9", 163.330, 227.000],
    ["M9", 163.330, 231.000],
    ["M9", 163.330, 269.000],
    ["M9", 163.330, 273.000],
    ["M9", 163.330, 277.000],
    ["M9", 163.330, 281.000],
    ["M9", 213.330, 19.000],
    ["M9", 213.330, 23.000],
    ["M9", 213.330, 27.000],
    ["M9", 213.330, 31.000],
    ["M9", 213.330, 69.000],
    ["M9", 213.330, 73.000],
    ["M9", 213.330, 77.000],
    ["M9", 213.330, 81.000],
    ["M9", 213.330, 119.000],
    ["M9", 213.330, 123.000],
    ["M9", 213.330, 127.000],
    ["M9", 213.330, 131.000],
    ["M9", 213.330, 169.000],
    ["M9", 213.330, 173.000],
    ["M9", 213.330, 177.000],
    ["M9", 213.330, 181.000],
    ["M9", 213.330, 219.000],
    ["M9", 213.330, 223.000],
    ["M9", 213.330, 227.000],
    ["M9", 213.330, 231.000],
    ["M9", 213.330, 269.000],
    ["M9", 213.330, 273.000],
    ["M9", 213.330, 277.000],
    ["M9", 213.330, 281.000],
    ["M9", 263.330, 19.000],
    ["M9", 263.330, 23.000],
    ["M9", 263.330, 27.000],
    ["M9", 263.330, 31.000],
    ["M9", 263.330, 69.000],
    ["M9", 263.330, 73.000],
    ["M9", 263.330, 77.000],
    ["M9", 263.330, 81.000],
    ["M9", 263.330, 119.000],
    ["M9", 263.330, 123.000],
    ["M9", 263.330, 127.000],
    ["M9", 263.330, 131.000],
    ["M9", 263.330, 169.000],
    ["M9", 263.330, 173.000],
    ["M9", 263.330, 177.000],
    ["M9", 263.330, 181.000],
    ["M9", 263.330, 219.000],
    ["M9", 263.330, 223.000],
    ["M9", 263.330, 227.000],
    ["M9", 263.330, 231.000],
    ["M9", 263.330, 269.000],
    ["M9", 263.330, 273.000],
    ["M9", 263.330, 277.000],
    ["M9", 263.330, 281.000],
    ["M9", 313.330, 19.000],
    ["M9", 313.330, 23.000],
    ["M9", 313.330, 27.000],
    ["M9", 313.330, 31.000],
    ["M9", 313.330, 69.000],
    ["M9", 313.330, 73.000],
    ["M9", 313.330, 77.000],
    ["M9", 313.330, 81.000],
    ["M9", 313.330, 119.000],
    ["M9", 313.330, 123.000],
    ["M9", 313.330, 127.000],
    ["M9", 313.330, 131.000],
    ["M9", 313.330, 169.000],
    ["M9", 313.330, 173.000],
    ["M9", 313.330, 177.000],
    ["M9", 313.330, 181.000],
    ["M9", 313.330, 219.000],
    ["M9", 313.330, 223.000],
    ["M9", 313.330, 227.000],
    ["M9", 313.330, 231.000],
    ["M9", 313.330, 269.000],
    ["M9", 313.330, 273.000],
    ["M9", 313.330, 277.000],
    ["M9", 313.330, 281.000],
    ["M9", 363.330, 19.000],
    ["M9", 363.330, 23.000],
    ["M9", 363.330, 27.000],
    ["M9", 363.330, 31.000],
    ["M9", 363.330, 69.000],
    ["M9", 363.330, 73.000],
    ["M9", 363.330, 77.000],
    ["M9", 363.330, 81.000],
    ["M9", 363.330, 119.000],
    ["M9", 363.330, 123.000],
    ["M9", 363.330, 127.000],
    ["M9", 363.330, 131.000],
    ["M9", 363.330, 169.000],
    ["M9", 363.330, 173.000],
    ["M9", 363.330, 177.000],
    ["M9", 363.330, 181.000],
    ["M9", 363.330, 219.000],
    ["M9", 363.330, 223.000],
    ["M9", 363.330, 227.000],
    ["M9", 363.330, 231.000],
    ["M9", 363.330, 269.000],
    ["M9", 363.330, 273.000],
    ["M9", 363.330, 277.000],
    ["M9", 363.330, 281.000],
    ["M9", 413.330, 19.000],
    ["M9", 413.330, 23.000],
    ["M9", 413.330, 27.000],
    ["M9", 413.330, 31.000],
    ["M9", 413.330, 69.000],
    ["M9", 413.330, 73.000],
    ["M9", 413.330, 77.000],
    ["M9", 413.330, 81.000],
    ["M9", 413.330, 119.000],
    ["M9", 413.330, 123.000],
    ["M9", 413.330, 127.000],
    ["M9", 413.330, 131.000],
    ["M9", 413.330, 169.000],
    ["M9", 413.330, 173.000],
    ["M9", 413.330, 177.000],
    ["M9", 413.330, 181.000],
    ["M9", 413.330, 219.000],
    ["M9", 413.330, 223.000],
    ["M9", 413.330, 227.000],
    ["M9", 413.330, 231.000],
    ["M9", 413.330, 269.000],
    ["M9", 413.330, 273.000],
    ["M9", 413.330, 277.000],
    ["M9", 413.330, 281.000]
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
