# Drop feed points under the bumps, written by flow/irc_top/power_sources.tcl; do not edit
[power]
sources.VDD = [
  ["M9", 23.080, 19.975],
  ["M9", 23.080, 26.975],
  ["M9", 23.080, 33.975],
  ["M9", 15.080, 19.975],
  ["M9", 15.080, 26.975],
  ["M9", 15.080, 33.975],
  ["M9", 23.080, 59.975],
  ["M9", 23.080, 66.975],
  ["M9", 23.080, 73.975],
  ["M9", 15.080, 59.975],
  ["M9", 15.080, 66.975],
  ["M9", 15.080, 73.975],
  ["M9", 23.080, 99.975],
  ["M9", 23.080, 106.975],
  ["M9", 23.080, 113.975],
  ["M9", 15.080, 99.975],
  ["M9", 15.080, 106.975],
  ["M9", 15.080, 113.975],
  ["M9", 23.080, 139.975],
  ["M9", 23.080, 146.975],
  ["M9", 23.080, 153.975],
  ["M9", 15.080, 139.975],
  ["M9", 15.080, 146.975],
  ["M9", 15.080, 153.975],
  ["M9", 23.080, 179.975],
  ["M9", 23.080, 186.975],
  ["M9", 23.080, 193.975],
  ["M9", 15.080, 179.975],
  ["M9", 15.080, 186.975],
  ["M9", 15.080, 193.975],
  ["M9", 23.080, 219.975],
  ["M9", 23.080, 226.975],
  ["M9", 23.080, 233.975],
  ["M9", 15.080, 219.975],
  ["M9", 15.080, 226.975],
  ["M9", 15.080, 233.975],
  ["M9", 23.080, 259.975],
  ["M9", 23.080, 266.975],
  ["M9", 23.080, 273.975],
  ["M9", 15.080, 259.975],
  ["M9", 15.080, 266.975],
  ["M9", 15.080, 273.975],
  ["M9", 23.080, 299.975],
  ["M9", 23.080, 306.975],
  ["M9", 23.080, 313.975],
  ["M9", 15.080, 299.975],
  ["M9", 15.080, 306.975],
  ["M9", 15.080, 313.975],
  ["M9", 23.080, 339.975],
  ["M9", 23.080, 346.975],
  ["M9", 23.080, 353.975],
  ["M9", 15.080, 339.975],
  ["M9", 15.080, 346.975],
  ["M9", 15.080, 353.975],
  ["M9", 63.080, 19.975],
  ["M9", 63.080, 26.975],
  ["M9", 63.080, 33.975],
  ["M9", 55.080, 19.975],
  ["M9", 55.080, 26.975],
  ["M9", 55.080, 33.975],
  ["M9", 63.080, 59.975],
  ["M9", 63.080, 66.975],
  ["M9", 63.080, 73.975],
  ["M9", 55.080, 59.975],
  ["M9", 55.080, 66.975],
  ["M9", 55.080, 73.975],
  ["M9", 63.080, 99.975],
  ["M9", 63.080, 106.975],
  ["M9", 63.080, 113.975],
  ["M9", 55.080, 99.975],
  ["M9", 55.080, 106.975],
  ["M9", 55.080, 113.975],
  ["M9", 63.080, 139.975],
  ["M9", 63.080, 146.975],
  ["M9", 63.080, 153.975],
  ["M9", 55.080, 139.975],
  ["M9", 55.080, 146.975],
  ["M9", 55.080, 153.975],
  ["M9", 63.080, 179.975],
  ["M9", 63.080, 186.975],
  ["M9", 63.080, 193.975],
  ["M9", 55.080, 179.975],
  ["M9", 55.080, 186.975],
  ["M9", 55.080, 193.975],
  ["M9", 63.080, 219.975],
  ["M9", 63.080, 226.975],
  ["M9", 63.080, 233.975],
  ["M9", 55.080, 219.975],
  ["M9", 55.080, 226.975],
  ["M9", 55.080, 233.975],
  ["M9", 63.080, 259.975],
  ["M9", 63.080, 266.975],
  ["M9", 63.080, 273.975],
  ["M9", 55.080, 259.975],
  ["M9", 55.080, 266.975],
  ["M9", 55.080, 273.975],
  ["M9", 63.080, 299.975],
  ["M9", 63.080, 306.975],
  ["M9", 63.080, 313.975],
  ["M9", 55.080, 299.975],
  ["M9", 55.080, 306.975],
  ["M9", 55.080, 313.975],
  ["M9", 63.080, 339.975],
  ["M9", 63.080, 346.975],
  ["M9", 63.080, 353.975],
  ["M9", 55.080, 339.975],
  ["M9", 55.080, 346.975],
  ["M9", 55.080, 353.975],
  ["M9", 103.080, 19.975],
  ["M9", 103.080, 26.975],
  ["M9", 103.080, 33.975],
  ["M9", 95.080, 19.975],
  ["M9", 95.080, 26.975],
  ["M9", 95.080, 33.975],
  ["M9", 103.080, 59.975],
  ["M9", 103.080, 66.975],
  ["M9", 103.080, 73.975],
  ["M9", 95.080, 59.975],
  ["M9", 95.080, 66.975],
  ["M9", 95.080, 73.975],
  ["M9", 103.080, 99.975],
  ["M9", 103.080, 106.975],
  ["M9", 103.080, 113.975],
  ["M9", 95.080, 99.975],
  ["M9", 95.080, 106.975],
  ["M9", 95.080, 113.975],
  ["M9", 103.080, 139.975],
  ["M9", 103.080, 146.975],
  ["M9", 103.080, 153.975],
  ["M9", 95.080, 139.975],
  ["M9", 95.080, 146.975],
  ["M9", 95.080, 153.975],
  ["M9", 103.080, 179.975],
  ["M9", 103.080, 186.975],
  ["M9", 103.080, 193.975],
  ["M9", 95.080, 179.975],
  ["M9", 95.080, 186.975],
  ["M9", 95.080, 193.975],
  ["M9", 103.080, 219.975],
  ["M9", 103.080, 226.975],
  ["M9", 103.080, 233.975],
  ["M9", 95.080, 219.975],
  ["M9", 95.080, 226.975],
  ["M9", 95.080, 233.975],
  ["M9", 103.080, 259.975],
  ["M9", 103.080, 266.975],
  ["M9", 103.080, 273.975],
  ["M9", 95.080, 259.975],
  ["M9", 95.080, 266.975],
  ["M9", 95.080, 273.975],
  ["M9", 103.080, 299.975],
  ["M9", 103.080, 306.975],
  ["M9", 103.080, 313.975],
  ["M9", 95.080, 299.975],
  ["M9", 95.080, 306.975],
  ["M9", 95.080, 313.975],
  ["M9", 103.080, 339.975],
  ["M9", 103.080, 346.975],
  ["M9", 103.080, 353.975],
  ["M9", 95.080, 339.975],
  ["M9", 95.080, 346.975],
  ["M9", 95.080, 353.975],
  ["M9", 143.080, 19.975],
  ["M9", 143.080, 26.975],
  ["M9", 143.080, 33.975],
  ["M9", 135.080, 19.975],
  ["M9", 135.080, 26.975],
  ["M9", 135.080, 33.975],
  ["M9", 143.080, 59.975],
  ["M9", 143.080, 66.975],
  ["M9", 143.080, 73.975],
  ["M9", 135.080, 59.975],
  ["M9", 135.080, 66.975],
  ["M9", 135.080, 73.975],
  ["M9", 143.080, 99.975],
  ["M9", 143.080, 106.975],
  ["M9", 143.080, 113.975],
  ["M9", 135.080, 99.975],
  ["M9", 135.080, 106.975],
  ["M9", 135.080, 113.975],
  ["M9", 143.080, 139.975],
  ["M9", 143.080, 146.975],
  ["M9", 143.080, 153.975],
  ["M9", 135.080, 139.975],
  ["M9", 135.080, 146.975],
  ["M9", 135.080, 153.975],
  ["M9", 143.080, 179.975],
  ["M9", 143.080, 186.975],
  ["M9", 143.080, 193.975],
  ["M9", 135.080, 179.975],
  ["M9", 135.080, 186.975],
  ["M9", 135.080, 193.975],
  ["M9", 143.080, 219.975],
  ["M9", 143.080, 226.975],
  ["M9", 143.080, 233.975],
  ["M9", 135.080, 219.975],
  ["M9", 135.080, 226.975],
  ["M9", 135.080, 233.975],
  ["M9", 143.080, 259.975],
  ["M9", 143.080, 266.975],
  ["M9", 143.080, 273.975],
  ["M9", 135.080, 259.975],
  ["M9", 135.080, 266.975],
  ["M9", 135.080, 273.975],
  ["M9", 143.080, 299.975],
  ["M9", 143.080, 306.975],
  ["M9", 143.080, 313.975],
  ["M9", 135.080, 299.975],
  ["M9", 135.080, 306.975],
  ["M9", 135.080, 313.975],
  ["M9", 143.080, 339.975],
  ["M9", 143.080, 346.975],
  ["M9", 143.080, 353.975],
  ["M9", 135.080, 339.975],
  ["M9", 135.080, 346.975],
  ["M9", 135.080, 353.975],
  ["M9", 183.080, 19.975],
  ["M9", 183.080, 26.975],
  ["M9", 183.080, 33.975],
  ["M9", 175.080, 19.975],
  ["M9", 175.080, 26.975],
  ["M9", 175.080, 33.975],
  ["M9", 183.080, 59.975],
  ["M9", 183.080, 66.975],
  ["M9", 183.080, 73.975],
  ["M9", 175.080, 59.975],
  ["M9", 175.080, 66.975],
  ["M9", 175.080, 73.975],
  ["M9", 183.080, 99.975],
  ["M9", 183.080, 106.975],
  ["M9", 183.080, 113.975],
  ["M9", 175.080, 99.975],
  ["M9", 175.080, 106.975],
  ["M9", 175.080, 113.975],
  ["M9", 183.080, 139.975],
  ["M9", 183.080, 146.975],
  ["M9", 183.080, 153.975],
  ["M9", 175.080, 139.975],
  ["M9", 175.080, 146.975],
  ["M9", 175.080, 153.975],
  ["M9", 183.080, 179.975],
  ["M9", 183.080, 186.975],
  ["M9", 183.080, 193.975],
  ["M9", 175.080, 179.975],
  ["M9", 175.080, 186.975],
  ["M9", 175.080, 193.975],
  ["M9", 183.080, 219.975],
  ["M9", 183.080, 226.975],
  ["M9", 183.080, 233.975],
  ["M9", 175.080, 219.975],
  ["M9", 175.080, 226.975],
  ["M9", 175.080, 233.975],
  ["M9", 183.080, 259.975],
  ["M9", 183.080, 266.975],
  ["M9", 183.080, 273.975],
  ["M9", 175.080, 259.975],
  ["M9", 175.080, 266.975],
  ["M9", 175.080, 273.975],
  ["M9", 183.080, 299.975],
  ["M9", 183.080, 306.975],
  ["M9", 183.080, 313.975],
  ["M9", 175.080, 299.975],
  ["M9", 175.080, 306.975],
  ["M9", 175.080, 313.975],
  ["M9", 183.080, 339.975],
  ["M9", 183.080, 346.975],
  ["M9", 183.080, 353.975],
  ["M9", 175.080, 339.975],
  ["M9", 175.080, 346.975],
  ["M9", 175.080, 353.975],
  ["M9", 223.080, 19.975],
  ["M9", 223.080, 26.975],
  ["M9", 223.080, 33.975],
  ["M9", 215.080, 19.975],
  ["M9", 215.080, 26.975],
  ["M9", 215.080, 33.975],
  ["M9", 223.080, 59.975],
  ["M9", 223.080, 66.975],
  ["M9", 223.080, 73.975],
  ["M9", 215.080, 59.975],
  ["M9", 215.080, 66.975],
  ["M9", 215.080, 73.975],
  ["M9", 223.080, 99.975],
  ["M9", 223.080, 106.975],
  ["M9", 223.080, 113.975],
  ["M9", 215.080, 99.975],
  ["M9", 215.080, 106.975],
  ["M9", 215.080, 113.975],
  ["M9", 223.080, 139.975],
  ["M9", 223.080, 146.975],
  ["M9", 223.080, 153.975],
  ["M9", 215.080, 139.975],
  ["M9", 215.080, 146.975],
  ["M9", 215.080, 153.975],
  ["M9", 223.080, 179.975],
  ["M9", 223.080, 186.975],
  ["M9", 223.080, 193.975],
  ["M9", 215.080, 179.975],
  ["M9", 215.080, 186.975],
  ["M9", 215.080, 193.975],
  ["M9", 223.080, 219.975],
  ["M9", 223.080, 226.975],
  ["M9", 223.080, 233.975],
  ["M9", 215.080, 219.975],
  ["M9", 215.080, 226.975],
  ["M9", 215.080, 233.975],
  ["M9", 223.080, 259.975],
  ["M9", 223.080, 266.975],
  ["M9", 223.080, 273.975],
  ["M9", 215.080, 259.975],
  ["M9", 215.080, 266.975],
  ["M9", 215.080, 273.975],
  ["M9", 223.080, 299.975],
  ["M9", 223.080, 306.975],
  ["M9", 223.080, 313.975],
  ["M9", 215.080, 299.975],
  ["M9", 215.080, 306.975],
  ["M9", 215.080, 313.975],
  ["M9", 223.080, 339.975],
  ["M9", 223.080, 346.975],
  ["M9", 223.080, 353.975],
  ["M9", 215.080, 339.975],
  ["M9", 215.080, 346.975],
  ["M9", 215.080, 353.975],
  ["M9", 263.080, 19.975],
  ["M9", 263.080, 26.975],
  ["M9", 263.080, 33.975],
  ["M9", 255.080, 19.975],
  ["M9", 255.080, 26.975],
  ["M9", 255.080, 33.975],
  ["M9", 263.080, 59.975],
  ["M9", 263.080, 66.975],
  ["M9", 263.080, 73.975],
  ["M9", 255.080, 59.975],
  ["M9", 255.080, 66.975],
  ["M9", 255.080, 73.975],
  ["M9", 263.080, 99.975],
  ["M9", 263.080, 106.975],
  ["M9", 263.080, 113.975],
  ["M9", 255.080, 99.975],
  ["M9", 255.080, 106.975],
  ["M9", 255.080, 113.975],
  ["M9", 263.080, 139.975],
  ["M9", 263.080, 146.975],
  ["M9", 263.080, 153.975],
  ["M9", 255.080, 139.975],
  ["M9", 255.080, 146.975],
  ["M9", 255.080, 153.975],
  ["M9", 263.080, 179.975],
  ["M9", 263.080, 186.975],
  ["M9", 263.080, 193.975],
  ["M9", 255.080, 179.975],
  ["M9", 255.080, 186.975],
  ["M9", 255.080, 193.975],
  ["M9", 263.080, 219.975],
  ["M9", 263.080, 226.975],
  ["M9", 263.080, 233.975],
  ["M9", 255.080, 219.975],
  ["M9", 255.080, 226.975],
  ["M9", 255.080, 233.975],
  ["M9", 263.080, 259.975],
  ["M9", 263.080, 266.975],
  ["M9", 263.080, 273.975],
  ["M9", 255.080, 259.975],
  ["M9", 255.080, 266.975],
  ["M9", 255.080, 273.975],
  ["M9", 263.080, 299.975],
  ["M9", 263.080, 306.975],
  ["M9", 263.080, 313.975],
  ["M9", 255.080, 299.975],
  ["M9", 255.080, 306.975],
  ["M9", 255.080, 313.975],
  ["M9", 263.080, 339.975],
  ["M9", 263.080, 346.975],
  ["M9", 263.080, 353.975],
  ["M9", 255.080, 339.975],
  ["M9", 255.080, 346.975],
  ["M9", 255.080, 353.975],
  ["M9", 303.080, 19.975],
  ["M9", 303.080, 26.975],
  ["M9", 303.080, 33.975],
  ["M9", 295.080, 19.975],
  ["M9", 295.080, 26.975],
  ["M9", 295.080, 33.975],
  ["M9", 303.080, 59.975],
  ["M9", 303.080, 66.975],
  ["M9", 303.080, 73.975],
  ["M9", 295.080, 59.975],
  ["M9", 295.080, 66.975],
  ["M9", 295.080, 73.975],
  ["M9", 303.080, 99.975],
  ["M9", 303.080, 106.975],
  ["M9", 303.080, 113.975],
  ["M9", 295.080, 99.975],
  ["M9", 295.080, 106.975],
  ["M9", 295.080, 113.975],
  ["M9", 303.080, 139.975],
  ["M9", 303.080, 146.975],
  ["M9", 303.080, 153.975],
  ["M9", 295.080, 139.975],
  ["M9", 295.080, 146.975],
  ["M9", 295.080, 153.975],
  ["M9", 303.080, 179.975],
  ["M9", 303.080, 186.975],
  ["M9", 303.080, 193.975],
  ["M9", 295.080, 179.975],
  ["M9", 295.080, 186.975],
  ["M9", 295.080, 193.975],
  ["M9", 303.080, 219.975],
  ["M9", 303.080, 226.975],
  ["M9", 303.080, 233.975],
  ["M9", 295.080, 219.975],
  ["M9", 295.080, 226.975],
  ["M9", 295.080, 233.975],
  ["M9", 303.080, 259.975],
  ["M9", 303.080, 266.975],
  ["M9", 303.080, 273.975],
  ["M9", 295.080, 259.975],
  ["M9", 295.080, 266.975],
  ["M9", 295.080, 273.975],
  ["M9", 303.080, 299.975],
  ["M9", 303.080, 306.975],
  ["M9", 303.080, 313.975],
  ["M9", 295.080, 299.975],
  ["M9", 295.080, 306.975],
  ["M9", 295.080, 313.975],
  ["M9", 303.080, 339.975],
  ["M9", 303.080, 346.975],
  ["M9", 303.080, 353.975],
  ["M9", 295.080, 339.975],
  ["M9", 295.080, 346.975],
  ["M9", 295.080, 353.975],
  ["M9", 343.080, 19.975],
  ["M9", 343.080, 26.975],
  ["M9", 343.080, 33.975],
  ["M9", 335.080, 19.975],
  ["M9", 335.080, 26.975],
  ["M9", 335.080, 33.975],
  ["M9", 343.080, 59.975],
  ["M9", 343.080, 66.975],
  ["M9", 343.080, 73.975],
  ["M9", 335.080, 59.975],
  ["M9", 335.080, 66.975],
  ["M9", 335.080, 73.975],
  ["M9", 343.080, 99.975],
  ["M9", 343.080, 106.975],
  ["M9", 343.080, 113.975],
  ["M9", 335.080, 99.975],
  ["M9", 335.080, 106.975],
  ["M9", 335.080, 113.975],
  ["M9", 343.080, 139.975],
  ["M9", 343.080, 146.975],
  ["M9", 343.080, 153.975],
  ["M9", 335.080, 139.975],
  ["M9", 335.080, 146.975],
  ["M9", 335.080, 153.975],
  ["M9", 343.080, 179.975],
  ["M9", 343.080, 186.975],
  ["M9", 343.080, 193.975],
  ["M9", 335.080, 179.975],
  ["M9", 335.080, 186.975],
  ["M9", 335.080, 193.975],
  ["M9", 343.080, 219.975],
  ["M9", 343.080, 226.975],
  ["M9", 343.080, 233.975],
  ["M9", 335.080, 219.975],
  ["M9", 335.080, 226.975],
  ["M9", 335.080, 233.975],
  ["M9", 343.080, 259.975],
  ["M9", 343.080, 266.975],
  ["M9", 343.080, 273.975],
  ["M9", 335.080, 259.975],
  ["M9", 335.080, 266.975],
  ["M9", 335.080, 273.975],
  ["M9", 343.080, 299.975],
  ["M9", 343.080, 306.975],
  ["M9", 343.080, 313.975],
  ["M9", 335.080, 299.975],
  ["M9", 335.080, 306.975],
  ["M9", 335.080, 313.975],
  ["M9", 343.080, 339.975],
  ["M9", 343.080, 346.975],
  ["M9", 343.080, 353.975],
  ["M9", 335.080, 339.975],
  ["M9", 335.080, 346.975],
  ["M9", 335.080, 353.975],
  ["M9", 383.080, 19.975],
  ["M9", 383.080, 26.975],
  ["M9", 383.080, 33.975],
  ["M9", 375.080, 19.975],
  ["M9", 375.080, 26.975],
  ["M9", 375.080, 33.975],
  ["M9", 383.080, 59.975],
  ["M9", 383.080, 66.975],
  ["M9", 383.080, 73.975],
  ["M9", 375.080, 59.975],
  ["M9", 375.080, 66.975],
  ["M9", 375.080, 73.975],
  ["M9", 383.080, 99.975],
  ["M9", 383.080, 106.975],
  ["M9", 383.080, 113.975],
  ["M9", 375.080, 99.975],
  ["M9", 375.080, 106.975],
  ["M9", 375.080, 113.975],
  ["M9", 383.080, 139.975],
  ["M9", 383.080, 146.975],
  ["M9", 383.080, 153.975],
  ["M9", 375.080, 139.975],
  ["M9", 375.080, 146.975],
  ["M9", 375.080, 153.975],
  ["M9", 383.080, 179.975],
  ["M9", 383.080, 186.975],
  ["M9", 383.080, 193.975],
  ["M9", 375.080, 179.975],
  ["M9", 375.080, 186.975],
  ["M9", 375.080, 193.975],
  ["M9", 383.080, 219.975],
  ["M9", 383.080, 226.975],
  ["M9", 383.080, 233.975],
  ["M9", 375.080, 219.975],
  ["M9", 375.080, 226.975],
  ["M9", 375.080, 233.975],
  ["M9", 383.080, 259.975],
  ["M9", 383.080, 266.975],
  ["M9", 383.080, 273.975],
  ["M9", 375.080, 259.975],
  ["M9", 375.080, 266.975],
  ["M9", 375.080, 273.975],
  ["M9", 383.080, 299.975],
  ["M9", 383.080, 306.975],
  ["M9", 383.080, 313.975],
  ["M9", 375.080, 299.975],
  ["M9", 375.080, 306.975],
  ["M9", 375.080, 313.975],
  ["M9", 383.080, 339.975],
  ["M9", 383.080, 346.975],
  ["M9", 383.080, 353.975],
  ["M9", 375.080, 339.975],
  ["M9", 375.080, 346.975],
  ["M9", 375.080, 353.975],
  ["M9", 423.080, 19.975],
  ["M9", 423.080, 26.975],
  ["M9", 423.080, 33.975],
  ["M9", 415.080, 19.975],
  ["M9", 415.080, 26.975],
  ["M9", 415.080, 33.975],
  ["M9", 423.080, 59.975],
  ["M9", 423.080, 66.975],
  ["M9", 423.080, 73.975],
  ["M9", 415.080, 59.975],
  ["M9", 415.080, 66.975],
  ["M9", 415.080, 73.975],
  ["M9", 423.080, 99.975],
  ["M9", 423.080, 106.975],
  ["M9", 423.080, 113.975],
  ["M9", 415.080, 99.975],
  ["M9", 415.080, 106.975],
  ["M9", 415.080, 113.975],
  ["M9", 423.080, 139.975],
  ["M9", 423.080, 146.975],
  ["M9", 423.080, 153.975],
  ["M9", 415.080, 139.975],
  ["M9", 415.080, 146.975],
  ["M9", 415.080, 153.975],
  ["M9", 423.080, 179.975],
  ["M9", 423.080, 186.975],
  ["M9", 423.080, 193.975],
  ["M9", 415.080, 179.975],
  ["M9", 415.080, 186.975],
  ["M9", 415.080, 193.975],
  ["M9", 423.080, 219.975],
  ["M9", 423.080, 226.975],
  ["M9", 423.080, 233.975],
  ["M9", 415.080, 219.975],
  ["M9", 415.080, 226.975],
  ["M9", 415.080, 233.975],
  ["M9", 423.080, 259.975],
  ["M9", 423.080, 266.975],
  ["M9", 423.080, 273.975],
  ["M9", 415.080, 259.975],
  ["M9", 415.080, 266.975],
  ["M9", 415.080, 273.975],
  ["M9", 423.080, 299.975],
  ["M9", 423.080, 306.975],
  ["M9", 423.080, 313.975],
  ["M9", 415.080, 299.975],
  ["M9", 415.080, 306.975],
  ["M9", 415.080, 313.975],
  ["M9", 423.080, 339.975],
  ["M9", 423.080, 346.975],
  ["M9", 423.080, 353.975],
  ["M9", 415.080, 339.975],
  ["M9", 415.080, 346.975],
  ["M9", 415.080, 353.975],
  ["M9", 463.080, 19.975],
  ["M9", 463.080, 26.975],
  ["M9", 463.080, 33.975],
  ["M9", 455.080, 19.975],
  ["M9", 455.080, 26.975],
  ["M9", 455.080, 33.975],
  ["M9", 463.080, 59.975],
  ["M9", 463.080, 66.975],
  ["M9", 463.080, 73.975],
  ["M9", 455.080, 59.975],
  ["M9", 455.080, 66.975],
  ["M9", 455.080, 73.975],
  ["M9", 463.080, 99.975],
  ["M9", 463.080, 106.975],
  ["M9", 463.080, 113.975],
  ["M9", 455.080, 99.975],
  ["M9", 455.080, 106.975],
  ["M9", 455.080, 113.975],
  ["M9", 463.080, 139.975],
  ["M9", 463.080, 146.975],
  ["M9", 463.080, 153.975],
  ["M9", 455.080, 139.975],
  ["M9", 455.080, 146.975],
  ["M9", 455.080, 153.975],
  ["M9", 463.080, 179.975],
  ["M9", 463.080, 186.975],
  ["M9", 463.080, 193.975],
  ["M9", 455.080, 179.975],
  ["M9", 455.080, 186.975],
  ["M9", 455.080, 193.975],
  ["M9", 463.080, 219.975],
  ["M9", 463.080, 226.975],
  ["M9", 463.080, 233.975],
  ["M9", 455.080, 219.975],
  ["M9", 455.080, 226.975],
  ["M9", 455.080, 233.975],
  ["M9", 463.080, 259.975],
  ["M9", 463.080, 266.975],
  ["M9", 463.080, 273.975],
  ["M9", 455.080, 259.975],
  ["M9", 455.080, 266.975],
  ["M9", 455.080, 273.975],
  ["M9", 463.080, 299.975],
  ["M9", 463.080, 306.975],
  ["M9", 463.080, 313.975],
  ["M9", 455.080, 299.975],
  ["M9", 455.080, 306.975],
  ["M9", 455.080, 313.975],
  ["M9", 463.080, 339.975],
  ["M9", 463.080, 346.975],
  ["M9", 463.080, 353.975],
  ["M9", 455.080, 339.975],
  ["M9", 455.080, 346.975],
  ["M9", 455.080, 353.975],
  ["M9", 503.080, 19.975],
  ["M9", 503.080, 26.975],
  ["M9", 503.080, 33.975],
  ["M9", 495.080, 19.975],
  ["M9", 495.080, 26.975],
  ["M9", 495.080, 33.975],
  ["M9", 503.080, 59.975],
  ["M9", 503.080, 66.975],
  ["M9", 503.080, 73.975],
  ["M9", 495.080, 59.975],
  ["M9", 495.080, 66.975],
  ["M9", 495.080, 73.975],
  ["M9", 503.080, 99.975],
  ["M9", 503.080, 106.975],
  ["M9", 503.080, 113.975],
  ["M9", 495.080, 99.975],
  ["M9", 495.080, 106.975],
  ["M9", 495.080, 113.975],
  ["M9", 503.080, 139.975],
  ["M9", 503.080, 146.975],
  ["M9", 503.080, 153.975],
  ["M9", 495.080, 139.975],
  ["M9", 495.080, 146.975],
  ["M9", 495.080, 153.975],
  ["M9", 503.080, 179.975],
  ["M9", 503.080, 186.975],
  ["M9", 503.080, 193.975],
  ["M9", 495.080, 179.975],
  ["M9", 495.080, 186.975],
  ["M9", 495.080, 193.975],
  ["M9", 503.080, 219.975],
  ["M9", 503.080, 226.975],
  ["M9", 503.080, 233.975],
  ["M9", 495.080, 219.975],
  ["M9", 495.080, 226.975],
  ["M9", 495.080, 233.975],
  ["M9", 503.080, 259.975],
  ["M9", 503.080, 266.975],
  ["M9", 503.080, 273.975],
  ["M9", 495.080, 259.975],
  ["M9", 495.080, 266.975],
  ["M9", 495.080, 273.975],
  ["M9", 503.080, 299.975],
  ["M9", 503.080, 306.975],
  ["M9", 503.080, 313.975],
  ["M9", 495.080, 299.975],
  ["M9", 495.080, 306.975],
  ["M9", 495.080, 313.975],
  ["M9", 503.080, 339.975],
  ["M9", 503.080, 346.975],
  ["M9", 503.080, 353.975],
  ["M9", 495.080, 339.975],
  ["M9", 495.080, 346.975],
  ["M9", 495.080, 353.975],
  ["M9", 543.080, 19.975],
  ["M9", 543.080, 26.975],
  ["M9", 543.080, 33.975],
  ["M9", 535.080, 19.975],
  ["M9", 535.080, 26.975],
  ["M9", 535.080, 33.975],
  ["M9", 543.080, 59.975],
  ["M9", 543.080, 66.975],
  ["M9", 543.080, 73.975],
  ["M9", 535.080, 59.975],
  ["M9", 535.080, 66.975],
  ["M9", 535.080, 73.975],
  ["M9", 543.080, 99.975],
  ["M9", 543.080, 106.975],
  ["M9", 543.080, 113.975],
  ["M9", 535.080, 99.975],
  ["M9", 535.080, 106.975],
  ["M9", 535.080, 113.975],
  ["M9", 543.080, 139.975],
  ["M9", 543.080, 146.975],
  ["M9", 543.080, 153.975],
  ["M9", 535.080, 139.975],
  ["M9", 535.080, 146.975],
  ["M9", 535.080, 153.975],
  ["M9", 543.080, 179.975],
  ["M9", 543.080, 186.975],
  ["M9", 543.080, 193.975],
  ["M9", 535.080, 179.975],
  ["M9", 535.080, 186.975],
  ["M9", 535.080, 193.975],
  ["M9", 543.080, 219.975],
  ["M9", 543.080, 226.975],
  ["M9", 543.080, 233.975],
  ["M9", 535.080, 219.975],
  ["M9", 535.080, 226.975],
  ["M9", 535.080, 233.975],
  ["M9", 543.080, 259.975],
  ["M9", 543.080, 266.975],
  ["M9", 543.080, 273.975],
  ["M9", 535.080, 259.975],
  ["M9", 535.080, 266.975],
  ["M9", 535.080, 273.975],
  ["M9", 543.080, 299.975],
  ["M9", 543.080, 306.975],
  ["M9", 543.080, 313.975],
  ["M9", 535.080, 299.975],
  ["M9", 535.080, 306.975],
  ["M9", 535.080, 313.975],
  ["M9", 543.080, 339.975],
  ["M9", 543.080, 346.975],
  ["M9", 543.080, 353.975],
  ["M9", 535.080, 339.975],
  ["M9", 535.080, 346.975],
  ["M9", 535.080, 353.975],
  ["M9", 583.080, 19.975],
  ["M9", 583.080, 26.975],
  ["M9", 583.080, 33.975],
  ["M9", 575.080, 19.975],
  ["M9", 575.080, 26.975],
  ["M9", 575.080, 33.975],
  ["M9", 583.080, 59.975],
  ["M9", 583.080, 66.975],
  ["M9", 583.080, 73.975],
  ["M9", 575.080, 59.975],
  ["M9", 575.080, 66.975],
  ["M9", 575.080, 73.975],
  ["M9", 583.080, 99.975],
  ["M9", 583.080, 106.975],
  ["M9", 583.080, 113.975],
  ["M9", 575.080, 99.975],
  ["M9", 575.080, 106.975],
  ["M9", 575.080, 113.975],
  ["M9", 583.080, 139.975],
  ["M9", 583.080, 146.975],
  ["M9", 583.080, 153.975],
  ["M9", 575.080, 139.975],
  ["M9", 575.080, 146.975],
  ["M9", 575.080, 153.975],
  ["M9", 583.080, 179.975],
  ["M9", 583.080, 186.975],
  ["M9", 583.080, 193.975],
  ["M9", 575.080, 179.975],
  ["M9", 575.080, 186.975],
  ["M9", 575.080, 193.975],
  ["M9", 583.080, 219.975],
  ["M9", 583.080, 226.975],
  ["M9", 583.080, 233.975],
  ["M9", 575.080, 219.975],
  ["M9", 575.080, 226.975],
  ["M9", 575.080, 233.975],
  ["M9", 583.080, 259.975],
  ["M9", 583.080, 266.975],
  ["M9", 583.080, 273.975],
  ["M9", 575.080, 259.975],
  ["M9", 575.080, 266.975],
  ["M9", 575.080, 273.975],
  ["M9", 583.080, 299.975],
  ["M9", 583.080, 306.975],
  ["M9", 583.080, 313.975],
  ["M9", 575.080, 299.975],
  ["M9", 575.080, 306.975],
  ["M9", 575.080, 313.975],
  ["M9", 583.080, 339.975],
  ["M9", 583.080, 346.975],
  ["M9", 583.080, 353.975],
  ["M9", 575.080, 339.975],
  ["M9", 575.080, 346.975],
  ["M9", 575.080, 353.975],
]
sources.VSS = [
  ["M9", 43.080, 39.975],
  ["M9", 43.080, 46.975],
  ["M9", 43.080, 53.975],
  ["M9", 35.080, 39.975],
  ["M9", 35.080, 46.975],
  ["M9", 35.080, 53.975],
  ["M9", 43.080, 79.975],
  ["M9", 43.080, 86.975],
  ["M9", 43.080, 93.975],
  ["M9", 35.080, 79.975],
  ["M9", 35.080, 86.975],
  ["M9", 35.080, 93.975],
  ["M9", 43.080, 119.975],
  ["M9", 43.080, 126.975],
  ["M9", 43.080, 133.975],
  ["M9", 35.080, 119.975],
  ["M9", 35.080, 126.975],
  ["M9", 35.080, 133.975],
  ["M9", 43.080, 159.975],
  ["M9", 43.080, 166.975],
  ["M9", 43.080, 173.975],
  ["M9", 35.080, 159.975],
  ["M9", 35.080, 166.975],
  ["M9", 35.080, 173.975],
  ["M9", 43.080, 199.975],
  ["M9", 43.080, 206.975],
  ["M9", 43.080, 213.975],
  ["M9", 35.080, 199.975],
  ["M9", 35.080, 206.975],
  ["M9", 35.080, 213.975],
  ["M9", 43.080, 239.975],
  ["M9", 43.080, 246.975],
  ["M9", 43.080, 253.975],
  ["M9", 35.080, 239.975],
  ["M9", 35.080, 246.975],
  ["M9", 35.080, 253.975],
  ["M9", 43.080, 279.975],
  ["M9", 43.080, 286.975],
  ["M9", 43.080, 293.975],
  ["M9", 35.080, 279.975],
  ["M9", 35.080, 286.975],
  ["M9", 35.080, 293.975],
  ["M9", 43.080, 319.975],
  ["M9", 43.080, 326.975],
  ["M9", 43.080, 333.975],
  ["M9", 35.080, 319.975],
  ["M9", 35.080, 326.975],
  ["M9", 35.080, 333.975],
  ["M9", 83.080, 39.975],
  ["M9", 83.080, 46.975],
  ["M9", 83.080, 53.975],
  ["M9", 75.080, 39.975],
  ["M9", 75.080, 46.975],
  ["M9", 75.080, 53.975],
  ["M9", 83.080, 79.975],
  ["M9", 83.080, 86.975],
  ["M9", 83.080, 93.975],
  ["M9", 75.080, 79.975],
  ["M9", 75.080, 86.975],
  ["M9", 75.080, 93.975],
  ["M9", 83.080, 119.975],
  ["M9", 83.080, 126.975],
  ["M9", 83.080, 133.975],
  ["M9", 75.080, 119.975],
  ["M9", 75.080, 126.975],
  ["M9", 75.080, 133.975],
  ["M9", 83.080, 159.975],
  ["M9", 83.080, 166.975],
  ["M9", 83.080, 173.975],
  ["M9", 75.080, 159.975],
  ["M9", 75.080, 166.975],
  ["M9", 75.080, 173.975],
  ["M9", 83.080, 199.975],
  ["M9", 83.080, 206.975],
  ["M9", 83.080, 213.975],
  ["M9", 75.080, 199.975],
  ["M9", 75.080, 206.975],
  ["M9", 75.080, 213.975],
  ["M9", 83.080, 239.975],
  ["M9", 83.080, 246.975],
  ["M9", 83.080, 253.975],
  ["M9", 75.080, 239.975],
  ["M9", 75.080, 246.975],
  ["M9", 75.080, 253.975],
  ["M9", 83.080, 279.975],
  ["M9", 83.080, 286.975],
  ["M9", 83.080, 293.975],
  ["M9", 75.080, 279.975],
  ["M9", 75.080, 286.975],
  ["M9", 75.080, 293.975],
  ["M9", 83.080, 319.975],
  ["M9", 83.080, 326.975],
  ["M9", 83.080, 333.975],
  ["M9", 75.080, 319.975],
  ["M9", 75.080, 326.975],
  ["M9", 75.080, 333.975],
  ["M9", 123.080, 39.975],
  ["M9", 123.080, 46.975],
  ["M9", 123.080, 53.975],
  ["M9", 115.080, 39.975],
  ["M9", 115.080, 46.975],
  ["M9", 115.080, 53.975],
  ["M9", 123.080, 79.975],
  ["M9", 123.080, 86.975],
  ["M9", 123.080, 93.975],
  ["M9", 115.080, 79.975],
  ["M9", 115.080, 86.975],
  ["M9", 115.080, 93.975],
  ["M9", 123.080, 119.975],
  ["M9", 123.080, 126.975],
  ["M9", 123.080, 133.975],
  ["M9", 115.080, 119.975],
  ["M9", 115.080, 126.975],
  ["M9", 115.080, 133.975],
  ["M9", 123.080, 159.975],
  ["M9", 123.080, 166.975],
  ["M9", 123.080, 173.975],
  ["M9", 115.080, 159.975],
  ["M9", 115.080, 166.975],
  ["M9", 115.080, 173.975],
  ["M9", 123.080, 199.975],
  ["M9", 123.080, 206.975],
  ["M9", 123.080, 213.975],
  ["M9", 115.080, 199.975],
  ["M9", 115.080, 206.975],
  ["M9", 115.080, 213.975],
  ["M9", 123.080, 239.975],
  ["M9", 123.080, 246.975],
  ["M9", 123.080, 253.975],
  ["M9", 115.080, 239.975],
  ["M9", 115.080, 246.975],
  ["M9", 115.080, 253.975],
  ["M9", 123.080, 279.975],
  ["M9", 123.080, 286.975],
  ["M9", 123.080, 293.975],
  ["M9", 115.080, 279.975],
  ["M9", 115.080, 286.975],
  ["M9", 115.080, 293.975],
  ["M9", 123.080, 319.975],
  ["M9", 123.080, 326.975],
  ["M9", 123.080, 333.975],
  ["M9", 115.080, 319.975],
  ["M9", 115.080, 326.975],
  ["M9", 115.080, 333.975],
  ["M9", 163.080, 39.975],
  ["M9", 163.080, 46.975],
  ["M9", 163.080, 53.975],
  ["M9", 155.080, 39.975],
  ["M9", 155.080, 46.975],
  ["M9", 155.080, 53.975],
  ["M9", 163.080, 79.975],
  ["M9", 163.080, 86.975],
  ["M9", 163.080, 93.975],
  ["M9", 155.080, 79.975],
  ["M9", 155.080, 86.975],
  ["M9", 155.080, 93.975],
  ["M9", 163.080, 119.975],
  ["M9", 163.080, 126.975],
  ["M9", 163.080, 133.975],
  ["M9", 155.080, 119.975],
  ["M9", 155.080, 126.975],
  ["M9", 155.080, 133.975],
  ["M9", 163.080, 159.975],
  ["M9", 163.080, 166.975],
  ["M9", 163.080, 173.975],
  ["M9", 155.080, 159.975],
  ["M9", 155.080, 166.975],
  ["M9", 155.080, 173.975],
  ["M9", 163.080, 199.975],
  ["M9", 163.080, 206.975],
  ["M9", 163.080, 213.975],
  ["M9", 155.080, 199.975],
  ["M9", 155.080, 206.975],
  ["M9", 155.080, 213.975],
  ["M9", 163.080, 239.975],
  ["M9", 163.080, 246.975],
  ["M9", 163.080, 253.975],
  ["M9", 155.080, 239.975],
  ["M9", 155.080, 246.975],
  ["M9", 155.080, 253.975],
  ["M9", 163.080, 279.975],
  ["M9", 163.080, 286.975],
  ["M9", 163.080, 293.975],
  ["M9", 155.080, 279.975],
  ["M9", 155.080, 286.975],
  ["M9", 155.080, 293.975],
  ["M9", 163.080, 319.975],
  ["M9", 163.080, 326.975],
  ["M9", 163.080, 333.975],
  ["M9", 155.080, 319.975],
  ["M9", 155.080, 326.975],
  ["M9", 155.080, 333.975],
  ["M9", 203.080, 39.975],
  ["M9", 203.080, 46.975],
  ["M9", 203.080, 53.975],
  ["M9", 195.080, 39.975],
  ["M9", 195.080, 46.975],
  ["M9", 195.080, 53.975],
  ["M9", 203.080, 79.975],
  ["M9", 203.080, 86.975],
  ["M9", 203.080, 93.975],
  ["M9", 195.080, 79.975],
  ["M9", 195.080, 86.975],
  ["M9", 195.080, 93.975],
  ["M9", 203.080, 119.975],
  ["M9", 203.080, 126.975],
  ["M9", 203.080, 133.975],
  ["M9", 195.080, 119.975],
  ["M9", 195.080, 126.975],
  ["M9", 195.080, 133.975],
  ["M9", 203.080, 159.975],
  ["M9", 203.080, 166.975],
  ["M9", 203.080, 173.975],
  ["M9", 195.080, 159.975],
  ["M9", 195.080, 166.975],
  ["M9", 195.080, 173.975],
  ["M9", 203.080, 199.975],
  ["M9", 203.080, 206.975],
  ["M9", 203.080, 213.975],
  ["M9", 195.080, 199.975],
  ["M9", 195.080, 206.975],
  ["M9", 195.080, 213.975],
  ["M9", 203.080, 239.975],
  ["M9", 203.080, 246.975],
  ["M9", 203.080, 253.975],
  ["M9", 195.080, 239.975],
  ["M9", 195.080, 246.975],
  ["M9", 195.080, 253.975],
  ["M9", 203.080, 279.975],
  ["M9", 203.080, 286.975],
  ["M9", 203.080, 293.975],
  ["M9", 195.080, 279.975],
  ["M9", 195.080, 286.975],
  ["M9", 195.080, 293.975],
  ["M9", 203.080, 319.975],
  ["M9", 203.080, 326.975],
  ["M9", 203.080, 333.975],
  ["M9", 195.080, 319.975],
  ["M9", 195.080, 326.975],
  ["M9", 195.080, 333.975],
  ["M9", 243.080, 39.975],
  ["M9", 243.080, 46.975],
  ["M9", 243.080, 53.975],
  ["M9", 235.080, 39.975],
  ["M9", 235.080, 46.975],
  ["M9", 235.080, 53.975],
  ["M9", 243.080, 79.975],
  ["M9", 243.080, 86.975],
  ["M9", 243.080, 93.975],
  ["M9", 235.080, 79.975],
  ["M9", 235.080, 86.975],
  ["M9", 235.080, 93.975],
  ["M9", 243.080, 119.975],
  ["M9", 243.080, 126.975],
  ["M9", 243.080, 133.975],
  ["M9", 235.080, 119.975],
  ["M9", 235.080, 126.975],
  ["M9", 235.080, 133.975],
  ["M9", 243.080, 159.975],
  ["M9", 243.080, 166.975],
  ["M9", 243.080, 173.975],
  ["M9", 235.080, 159.975],
  ["M9", 235.080, 166.975],
  ["M9", 235.080, 173.975],
  ["M9", 243.080, 199.975],
  ["M9", 243.080, 206.975],
  ["M9", 243.080, 213.975],
  ["M9", 235.080, 199.975],
  ["M9", 235.080, 206.975],
  ["M9", 235.080, 213.975],
  ["M9", 243.080, 239.975],
  ["M9", 243.080, 246.975],
  ["M9", 243.080, 253.975],
  ["M9", 235.080, 239.975],
  ["M9", 235.080, 246.975],
  ["M9", 235.080, 253.975],
  ["M9", 243.080, 279.975],
  ["M9", 243.080, 286.975],
  ["M9", 243.080, 293.975],
  ["M9", 235.080, 279.975],
  ["M9", 235.080, 286.975],
  ["M9", 235.080, 293.975],
  ["M9", 243.080, 319.975],
  ["M9", 243.080, 326.975],
  ["M9", 243.080, 333.975],
  ["M9", 235.080, 319.975],
  ["M9", 235.080, 326.975],
  ["M9", 235.080, 333.975],
  ["M9", 283.080, 39.975],
  ["M9", 283.080, 46.975],
  ["M9", 283.080, 53.975],
  ["M9", 275.080, 39.975],
  ["M9", 275.080, 46.975],
  ["M9", 275.080, 53.975],
  ["M9", 283.080, 79.975],
  ["M9", 283.080, 86.975],
  ["M9", 283.080, 93.975],
  ["M9", 275.080, 79.975],
  ["M9", 275.080, 86.975],
  ["M9", 275.080, 93.975],
  ["M9", 283.080, 119.975],
  ["M9", 283.080, 126.975],
  ["M9", 283.080, 133.975],
  ["M9", 275.080, 119.975],
  ["M9", 275.080, 126.975],
  ["M9", 275.080, 133.975],
  ["M9", 283.080, 159.975],
  ["M9", 283.080, 166.975],
  ["M9", 283.080, 173.975],
  ["M9", 275.080, 159.975],
  ["M9", 275.080, 166.975],
  ["M9", 275.080, 173.975],
  ["M9", 283.080, 199.975],
  ["M9", 283.080, 206.975],
  ["M9", 283.080, 213.975],
  ["M9", 275.080, 199.975],
  ["M9", 275.080, 206.975],
  ["M9", 275.080, 213.975],
  ["M9", 283.080, 239.975],
  ["M9", 283.080, 246.975],
  ["M9", 283.080, 253.975],
  ["M9", 275.080, 239.975],
  ["M9", 275.080, 246.975],
  ["M9", 275.080, 253.975],
  ["M9", 283.080, 279.975],
  ["M9", 283.080, 286.975],
  ["M9", 283.080, 293.975],
  ["M9", 275.080, 279.975],
  ["M9", 275.080, 286.975],
  ["M9", 275.080, 293.975],
  ["M9", 283.080, 319.975],
  ["M9", 283.080, 326.975],
  ["M9", 283.080, 333.975],
  ["M9", 275.080, 319.975],
  ["M9", 275.080, 326.975],
  ["M9", 275.080, 333.975],
  ["M9", 323.080, 39.975],
  ["M9", 323.080, 46.975],
  ["M9", 323.080, 53.975],
  ["M9", 315.080, 39.975],
  ["M9", 315.080, 46.975],
  ["M9", 315.080, 53.975],
  ["M9", 323.080, 79.975],
  ["M9", 323.080, 86.975],
  ["M9", 323.080, 93.975],
  ["M9", 315.080, 79.975],
  ["M9", 315.080, 86.975],
  ["M9", 315.080, 93.975],
  ["M9", 323.080, 119.975],
  ["M9", 323.080, 126.975],
  ["M9", 323.080, 133.975],
  ["M9", 315.080, 119.975],
  ["M9", 315.080, 126.975],
  ["M9", 315.080, 133.975],
  ["M9", 323.080, 159.975],
  ["M9", 323.080, 166.975],
  ["M9", 323.080, 173.975],
  ["M9", 315.080, 159.975],
  ["M9", 315.080, 166.975],
  ["M9", 315.080, 173.975],
  ["M9", 323.080, 199.975],
  ["M9", 323.080, 206.975],
  ["M9", 323.080, 213.975],
  ["M9", 315.080, 199.975],
  ["M9", 315.080, 206.975],
  ["M9", 315.080, 213.975],
  ["M9", 323.080, 239.975],
  ["M9", 323.080, 246.975],
  ["M9", 323.080, 253.975],
  ["M9", 315.080, 239.975],
  ["M9", 315.080, 246.975],
  ["M9", 315.080, 253.975],
  ["M9", 323.080, 279.975],
  ["M9", 323.080, 286.975],
  ["M9", 323.080, 293.975],
  ["M9", 315.080, 279.975],
  ["M9", 315.080, 286.975],
  ["M9", 315.080, 293.975],
  ["M9", 323.080, 319.975],
  ["M9", 323.080, 326.975],
  ["M9", 323.080, 333.975],
  ["M9", 315.080, 319.975],
  ["M9", 315.080, 326.975],
  ["M9", 315.080, 333.975],
  ["M9", 363.080, 39.975],
  ["M9", 363.080, 46.975],
  ["M9", 363.080, 53.975],
  ["M9", 355.080, 39.975],
  ["M9", 355.080, 46.975],
  ["M9", 355.080, 53.975],
  ["M9", 363.080, 79.975],
  ["M9", 363.080, 86.975],
  ["M9", 363.080, 93.975],
  ["M9", 355.080, 79.975],
  ["M9", 355.080, 86.975],
  ["M9", 355.080, 93.975],
  ["M9", 363.080, 119.975],
  ["M9", 363.080, 126.975],
  ["M9", 363.080, 133.975],
  ["M9", 355.080, 119.975],
  ["M9", 355.080, 126.975],
  ["M9", 355.080, 133.975],
  ["M9", 363.080, 159.975],
  ["M9", 363.080, 166.975],
  ["M9", 363.080, 173.975],
  ["M9", 355.080, 159.975],
  ["M9", 355.080, 166.975],
  ["M9", 355.080, 173.975],
  ["M9", 363.080, 199.975],
  ["M9", 363.080, 206.975],
  ["M9", 363.080, 213.975],
  ["M9", 355.080, 199.975],
  ["M9", 355.080, 206.975],
  ["M9", 355.080, 213.975],
  ["M9", 363.080, 239.975],
  ["M9", 363.080, 246.975],
  ["M9", 363.080, 253.975],
  ["M9", 355.080, 239.975],
  ["M9", 355.080, 246.975],
  ["M9", 355.080, 253.975],
  ["M9", 363.080, 279.975],
  ["M9", 363.080, 286.975],
  ["M9", 363.080, 293.975],
  ["M9", 355.080, 279.975],
  ["M9", 355.080, 286.975],
  ["M9", 355.080, 293.975],
  ["M9", 363.080, 319.975],
  ["M9", 363.080, 326.975],
  ["M9", 363.080, 333.975],
  ["M9", 355.080, 319.975],
  ["M9", 355.080, 326.975],
  ["M9", 355.080, 333.975],
  ["M9", 403.080, 39.975],
  ["M9", 403.080, 46.975],
  ["M9", 403.080, 53.975],
  ["M9", 395.080, 39.975],
  ["M9", 395.080, 46.975],
  ["M9", 395.080, 53.975],
  ["M9", 403.080, 79.975],
  ["M9", 403.080, 86.975],
  ["M9", 403.080, 93.975],
  ["M9", 395.080, 79.975],
  ["M9", 395.080, 86.975],
  ["M9", 395.080, 93.975],
  ["M9", 403.080, 119.975],
  ["M9", 403.080, 126.975],
  ["M9", 403.080, 133.975],
  ["M9", 395.080, 119.975],
  ["M9", 395.080, 126.975],
  ["M9", 395.080, 133.975],
  ["M9", 403.080, 159.975],
  ["M9", 403.080, 166.975],
  ["M9", 403.080, 173.975],
  ["M9", 395.080, 159.975],
  ["M9", 395.080, 166.975],
  ["M9", 395.080, 173.975],
  ["M9", 403.080, 199.975],
  ["M9", 403.080, 206.975],
  ["M9", 403.080, 213.975],
  ["M9", 395.080, 199.975],
  ["M9", 395.080, 206.975],
  ["M9", 395.080, 213.975],
  ["M9", 403.080, 239.975],
  ["M9", 403.080, 246.975],
  ["M9", 403.080, 253.975],
  ["M9", 395.080, 239.975],
  ["M9", 395.080, 246.975],
  ["M9", 395.080, 253.975],
  ["M9", 403.080, 279.975],
  ["M9", 403.080, 286.975],
  ["M9", 403.080, 293.975],
  ["M9", 395.080, 279.975],
  ["M9", 395.080, 286.975],
  ["M9", 395.080, 293.975],
  ["M9", 403.080, 319.975],
  ["M9", 403.080, 326.975],
  ["M9", 403.080, 333.975],
  ["M9", 395.080, 319.975],
  ["M9", 395.080, 326.975],
  ["M9", 395.080, 333.975],
  ["M9", 443.080, 39.975],
  ["M9", 443.080, 46.975],
  ["M9", 443.080, 53.975],
  ["M9", 435.080, 39.975],
  ["M9", 435.080, 46.975],
  ["M9", 435.080, 53.975],
  ["M9", 443.080, 79.975],
  ["M9", 443.080, 86.975],
  ["M9", 443.080, 93.975],
  ["M9", 435.080, 79.975],
  ["M9", 435.080, 86.975],
  ["M9", 435.080, 93.975],
  ["M9", 443.080, 119.975],
  ["M9", 443.080, 126.975],
  ["M9", 443.080, 133.975],
  ["M9", 435.080, 119.975],
  ["M9", 435.080, 126.975],
  ["M9", 435.080, 133.975],
  ["M9", 443.080, 159.975],
  ["M9", 443.080, 166.975],
  ["M9", 443.080, 173.975],
  ["M9", 435.080, 159.975],
  ["M9", 435.080, 166.975],
  ["M9", 435.080, 173.975],
  ["M9", 443.080, 199.975],
  ["M9", 443.080, 206.975],
  ["M9", 443.080, 213.975],
  ["M9", 435.080, 199.975],
  ["M9", 435.080, 206.975],
  ["M9", 435.080, 213.975],
  ["M9", 443.080, 239.975],
  ["M9", 443.080, 246.975],
  ["M9", 443.080, 253.975],
  ["M9", 435.080, 239.975],
  ["M9", 435.080, 246.975],
  ["M9", 435.080, 253.975],
  ["M9", 443.080, 279.975],
  ["M9", 443.080, 286.975],
  ["M9", 443.080, 293.975],
  ["M9", 435.080, 279.975],
  ["M9", 435.080, 286.975],
  ["M9", 435.080, 293.975],
  ["M9", 443.080, 319.975],
  ["M9", 443.080, 326.975],
  ["M9", 443.080, 333.975],
  ["M9", 435.080, 319.975],
  ["M9", 435.080, 326.975],
  ["M9", 435.080, 333.975],
  ["M9", 483.080, 39.975],
  ["M9", 483.080, 46.975],
  ["M9", 483.080, 53.975],
  ["M9", 475.080, 39.975],
  ["M9", 475.080, 46.975],
  ["M9", 475.080, 53.975],
  ["M9", 483.080, 79.975],
  ["M9", 483.080, 86.975],
  ["M9", 483.080, 93.975],
  ["M9", 475.080, 79.975],
  ["M9", 475.080, 86.975],
  ["M9", 475.080, 93.975],
  ["M9", 483.080, 119.975],
  ["M9", 483.080, 126.975],
  ["M9", 483.080, 133.975],
  ["M9", 475.080, 119.975],
  ["M9", 475.080, 126.975],
  ["M9", 475.080, 133.975],
  ["M9", 483.080, 159.975],
  ["M9", 483.080, 166.975],
  ["M9", 483.080, 173.975],
  ["M9", 475.080, 159.975],
  ["M9", 475.080, 166.975],
  ["M9", 475.080, 173.975],
  ["M9", 483.080, 199.975],
  ["M9", 483.080, 206.975],
  ["M9", 483.080, 213.975],
  ["M9", 475.080, 199.975],
  ["M9", 475.080, 206.975],
  ["M9", 475.080, 213.975],
  ["M9", 483.080, 239.975],
  ["M9", 483.080, 246.975],
  ["M9", 483.080, 253.975],
  ["M9", 475.080, 239.975],
  ["M9", 475.080, 246.975],
  ["M9", 475.080, 253.975],
  ["M9", 483.080, 279.975],
  ["M9", 483.080, 286.975],
  ["M9", 483.080, 293.975],
  ["M9", 475.080, 279.975],
  ["M9", 475.080, 286.975],
  ["M9", 475.080, 293.975],
  ["M9", 483.080, 319.975],
  ["M9", 483.080, 326.975],
  ["M9", 483.080, 333.975],
  ["M9", 475.080, 319.975],
  ["M9", 475.080, 326.975],
  ["M9", 475.080, 333.975],
  ["M9", 523.080, 39.975],
  ["M9", 523.080, 46.975],
  ["M9", 523.080, 53.975],
  ["M9", 515.080, 39.975],
  ["M9", 515.080, 46.975],
  ["M9", 515.080, 53.975],
  ["M9", 523.080, 79.975],
  ["M9", 523.080, 86.975],
  ["M9", 523.080, 93.975],
  ["M9", 515.080, 79.975],
  ["M9", 515.080, 86.975],
  ["M9", 515.080, 93.975],
  ["M9", 523.080, 119.975],
  ["M9", 523.080, 126.975],
  ["M9", 523.080, 133.975],
  ["M9", 515.080, 119.975],
  ["M9", 515.080, 126.975],
  ["M9", 515.080, 133.975],
  ["M9", 523.080, 159.975],
  ["M9", 523.080, 166.975],
  ["M9", 523.080, 173.975],
  ["M9", 515.080, 159.975],
  ["M9", 515.080, 166.975],
  ["M9", 515.080, 173.975],
  ["M9", 523.080, 199.975],
  ["M9", 523.080, 206.975],
  ["M9", 523.080, 213.975],
  ["M9", 515.080, 199.975],
  ["M9", 515.080, 206.975],
  ["M9", 515.080, 213.975],
  ["M9", 523.080, 239.975],
  ["M9", 523.080, 246.975],
  ["M9", 523.080, 253.975],
  ["M9", 515.080, 239.975],
  ["M9", 515.080, 246.975],
  ["M9", 515.080, 253.975],
  ["M9", 523.080, 279.975],
  ["M9", 523.080, 286.975],
  ["M9", 523.080, 293.975],
  ["M9", 515.080, 279.975],
  ["M9", 515.080, 286.975],
  ["M9", 515.080, 293.975],
  ["M9", 523.080, 319.975],
  ["M9", 523.080, 326.975],
  ["M9", 523.080, 333.975],
  ["M9", 515.080, 319.975],
  ["M9", 515.080, 326.975],
  ["M9", 515.080, 333.975],
  ["M9", 563.080, 39.975],
  ["M9", 563.080, 46.975],
  ["M9", 563.080, 53.975],
  ["M9", 555.080, 39.975],
  ["M9", 555.080, 46.975],
  ["M9", 555.080, 53.975],
  ["M9", 563.080, 79.975],
  ["M9", 563.080, 86.975],
  ["M9", 563.080, 93.975],
  ["M9", 555.080, 79.975],
  ["M9", 555.080, 86.975],
  ["M9", 555.080, 93.975],
  ["M9", 563.080, 119.975],
  ["M9", 563.080, 126.975],
  ["M9", 563.080, 133.975],
  ["M9", 555.080, 119.975],
  ["M9", 555.080, 126.975],
  ["M9", 555.080, 133.975],
  ["M9", 563.080, 159.975],
  ["M9", 563.080, 166.975],
  ["M9", 563.080, 173.975],
  ["M9", 555.080, 159.975],
  ["M9", 555.080, 166.975],
  ["M9", 555.080, 173.975],
  ["M9", 563.080, 199.975],
  ["M9", 563.080, 206.975],
  ["M9", 563.080, 213.975],
  ["M9", 555.080, 199.975],
  ["M9", 555.080, 206.975],
  ["M9", 555.080, 213.975],
  ["M9", 563.080, 239.975],
  ["M9", 563.080, 246.975],
  ["M9", 563.080, 253.975],
  ["M9", 555.080, 239.975],
  ["M9", 555.080, 246.975],
  ["M9", 555.080, 253.975],
  ["M9", 563.080, 279.975],
  ["M9", 563.080, 286.975],
  ["M9", 563.080, 293.975],
  ["M9", 555.080, 279.975],
  ["M9", 555.080, 286.975],
  ["M9", 555.080, 293.975],
  ["M9", 563.080, 319.975],
  ["M9", 563.080, 326.975],
  ["M9", 563.080, 333.975],
  ["M9", 555.080, 319.975],
  ["M9", 555.080, 326.975],
  ["M9", 555.080, 333.975],
]
