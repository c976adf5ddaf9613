# Drop feed points under the bumps, written by flow/irc_top/power_sources.tcl; do not edit
[power]
sources.VDD = [
  ["M9", 39.080, 2.560],
  ["M9", 39.080, 9.560],
  ["M9", 39.080, 16.560],
  ["M9", 31.080, 2.560],
  ["M9", 31.080, 9.560],
  ["M9", 31.080, 16.560],
  ["M9", 39.080, 42.560],
  ["M9", 39.080, 49.560],
  ["M9", 39.080, 56.560],
  ["M9", 31.080, 42.560],
  ["M9", 31.080, 49.560],
  ["M9", 31.080, 56.560],
  ["M9", 39.080, 82.560],
  ["M9", 39.080, 89.560],
  ["M9", 39.080, 96.560],
  ["M9", 31.080, 82.560],
  ["M9", 31.080, 89.560],
  ["M9", 31.080, 96.560],
  ["M9", 39.080, 122.560],
  ["M9", 39.080, 129.560],
  ["M9", 39.080, 136.560],
  ["M9", 31.080, 122.560],
  ["M9", 31.080, 129.560],
  ["M9", 31.080, 136.560],
  ["M9", 39.080, 162.560],
  ["M9", 39.080, 169.560],
  ["M9", 39.080, 176.560],
  ["M9", 31.080, 162.560],
  ["M9", 31.080, 169.560],
  ["M9", 31.080, 176.560],
  ["M9", 39.080, 202.560],
  ["M9", 39.080, 209.560],
  ["M9", 39.080, 216.560],
  ["M9", 31.080, 202.560],
  ["M9", 31.080, 209.560],
  ["M9", 31.080, 216.560],
  ["M9", 39.080, 242.560],
  ["M9", 39.080, 249.560],
  ["M9", 39.080, 256.560],
  ["M9", 31.080, 242.560],
  ["M9", 31.080, 249.560],
  ["M9", 31.080, 256.560],
  ["M9", 39.080, 282.560],
  ["M9", 39.080, 289.560],
  ["M9", 39.080, 296.560],
  ["M9", 31.080, 282.560],
  ["M9", 31.080, 289.560],
  ["M9", 31.080, 296.560],
  ["M9", 39.080, 322.560],
  ["M9", 39.080, 329.560],
  ["M9", 39.080, 336.560],
  ["M9", 31.080, 322.560],
  ["M9", 31.080, 329.560],
  ["M9", 31.080, 336.560],
  ["M9", 79.080, 2.560],
  ["M9", 79.080, 9.560],
  ["M9", 79.080, 16.560],
  ["M9", 71.080, 2.560],
  ["M9", 71.080, 9.560],
  ["M9", 71.080, 16.560],
  ["M9", 79.080, 42.560],
  ["M9", 79.080, 49.560],
  ["M9", 79.080, 56.560],
  ["M9", 71.080, 42.560],
  ["M9", 71.080, 49.560],
  ["M9", 71.080, 56.560],
  ["M9", 79.080, 82.560],
  ["M9", 79.080, 89.560],
  ["M9", 79.080, 96.560],
  ["M9", 71.080, 82.560],
  ["M9", 71.080, 89.560],
  ["M9", 71.080, 96.560],
  ["M9", 79.080, 122.560],
  ["M9", 79.080, 129.560],
  ["M9", 79.080, 136.560],
  ["M9", 71.080, 122.560],
  ["M9", 71.080, 129.560],
  ["M9", 71.080, 136.560],
  ["M9", 79.080, 162.560],
  ["M9", 79.080, 169.560],
  ["M9", 79.080, 176.560],
  ["M9", 71.080, 162.560],
  ["M9", 71.080, 169.560],
  ["M9", 71.080, 176.560],
  ["M9", 79.080, 202.560],
  ["M9", 79.080, 209.560],
  ["M9", 79.080, 216.560],
  ["M9", 71.080, 202.560],
  ["M9", 71.080, 209.560],
  ["M9", 71.080, 216.560],
  ["M9", 79.080, 242.560],
  ["M9", 79.080, 249.560],
  ["M9", 79.080, 256.560],
  ["M9", 71.080, 242.560],
  ["M9", 71.080, 249.560],
  ["M9", 71.080, 256.560],
  ["M9", 79.080, 282.560],
  ["M9", 79.080, 289.560],
  ["M9", 79.080, 296.560],
  ["M9", 71.080, 282.560],
  ["M9", 71.080, 289.560],
  ["M9", 71.080, 296.560],
  ["M9", 79.080, 322.560],
  ["M9", 79.080, 329.560],
  ["M9", 79.080, 336.560],
  ["M9", 71.080, 322.560],
  ["M9", 71.080, 329.560],
  ["M9", 71.080, 336.560],
  ["M9", 119.080, 2.560],
  ["M9", 119.080, 9.560],
  ["M9", 119.080, 16.560],
  ["M9", 111.080, 2.560],
  ["M9", 111.080, 9.560],
  ["M9", 111.080, 16.560],
  ["M9", 119.080, 42.560],
  ["M9", 119.080, 49.560],
  ["M9", 119.080, 56.560],
  ["M9", 111.080, 42.560],
  ["M9", 111.080, 49.560],
  ["M9", 111.080, 56.560],
  ["M9", 119.080, 82.560],
  ["M9", 119.080, 89.560],
  ["M9", 119.080, 96.560],
  ["M9", 111.080, 82.560],
  ["M9", 111.080, 89.560],
  ["M9", 111.080, 96.560],
  ["M9", 119.080, 122.560],
  ["M9", 119.080, 129.560],
  ["M9", 119.080, 136.560],
  ["M9", 111.080, 122.560],
  ["M9", 111.080, 129.560],
  ["M9", 111.080, 136.560],
  ["M9", 119.080, 162.560],
  ["M9", 119.080, 169.560],
  ["M9", 119.080, 176.560],
  ["M9", 111.080, 162.560],
  ["M9", 111.080, 169.560],
  ["M9", 111.080, 176.560],
  ["M9", 119.080, 202.560],
  ["M9", 119.080, 209.560],
  ["M9", 119.080, 216.560],
  ["M9", 111.080, 202.560],
  ["M9", 111.080, 209.560],
  ["M9", 111.080, 216.560],
  ["M9", 119.080, 242.560],
  ["M9", 119.080, 249.560],
  ["M9", 119.080, 256.560],
  ["M9", 111.080, 242.560],
  ["M9", 111.080, 249.560],
  ["M9", 111.080, 256.560],
  ["M9", 119.080, 282.560],
  ["M9", 119.080, 289.560],
  ["M9", 119.080, 296.560],
  ["M9", 111.080, 282.560],
  ["M9", 111.080, 289.560],
  ["M9", 111.080, 296.560],
  ["M9", 119.080, 322.560],
  ["M9", 119.080, 329.560],
  ["M9", 119.080, 336.560],
  ["M9", 111.080, 322.560],
  ["M9", 111.080, 329.560],
  ["M9", 111.080, 336.560],
  ["M9", 159.080, 2.560],
  ["M9", 159.080, 9.560],
  ["M9", 159.080, 16.560],
  ["M9", 151.080, 2.560],
  ["M9", 151.080, 9.560],
  ["M9", 151.080, 16.560],
  ["M9", 159.080, 42.560],
  ["M9", 159.080, 49.560],
  ["M9", 159.080, 56.560],
  ["M9", 151.080, 42.560],
  ["M9", 151.080, 49.560],
  ["M9", 151.080, 56.560],
  ["M9", 159.080, 82.560],
  ["M9", 159.080, 89.560],
  ["M9", 159.080, 96.560],
  ["M9", 151.080, 82.560],
  ["M9", 151.080, 89.560],
  ["M9", 151.080, 96.560],
  ["M9", 159.080, 122.560],
  ["M9", 159.080, 129.560],
  ["M9", 159.080, 136.560],
  ["M9", 151.080, 122.560],
  ["M9", 151.080, 129.560],
  ["M9", 151.080, 136.560],
  ["M9", 159.080, 162.560],
  ["M9", 159.080, 169.560],
  ["M9", 159.080, 176.560],
  ["M9", 151.080, 162.560],
  ["M9", 151.080, 169.560],
  ["M9", 151.080, 176.560],
  ["M9", 159.080, 202.560],
  ["M9", 159.080, 209.560],
  ["M9", 159.080, 216.560],
  ["M9", 151.080, 202.560],
  ["M9", 151.080, 209.560],
  ["M9", 151.080, 216.560],
  ["M9", 159.080, 242.560],
  ["M9", 159.080, 249.560],
  ["M9", 159.080, 256.560],
  ["M9", 151.080, 242.560],
  ["M9", 151.080, 249.560],
  ["M9", 151.080, 256.560],
  ["M9", 159.080, 282.560],
  ["M9", 159.080, 289.560],
  ["M9", 159.080, 296.560],
  ["M9", 151.080, 282.560],
  ["M9", 151.080, 289.560],
  ["M9", 151.080, 296.560],
  ["M9", 159.080, 322.560],
  ["M9", 159.080, 329.560],
  ["M9", 159.080, 336.560],
  ["M9", 151.080, 322.560],
  ["M9", 151.080, 329.560],
  ["M9", 151.080, 336.560],
  ["M9", 199.080, 2.560],
  ["M9", 199.080, 9.560],
  ["M9", 199.080, 16.560],
  ["M9", 191.080, 2.560],
  ["M9", 191.080, 9.560],
  ["M9", 191.080, 16.560],
  ["M9", 199.080, 42.560],
  ["M9", 199.080, 49.560],
  ["M9", 199.080, 56.560],
  ["M9", 191.080, 42.560],
  ["M9", 191.080, 49.560],
  ["M9", 191.080, 56.560],
  ["M9", 199.080, 82.560],
  ["M9", 199.080, 89.560],
  ["M9", 199.080, 96.560],
  ["M9", 191.080, 82.560],
  ["M9", 191.080, 89.560],
  ["M9", 191.080, 96.560],
  ["M9", 199.080, 122.560],
  ["M9", 199.080, 129.560],
  ["M9", 199.080, 136.560],
  ["M9", 191.080, 122.560],
  ["M9", 191.080, 129.560],
  ["M9", 191.080, 136.560],
  ["M9", 199.080, 162.560],
  ["M9", 199.080, 169.560],
  ["M9", 199.080, 176.560],
  ["M9", 191.080, 162.560],
  ["M9", 191.080, 169.560],
  ["M9", 191.080, 176.560],
  ["M9", 199.080, 202.560],
  ["M9", 199.080, 209.560],
  ["M9", 199.080, 216.560],
  ["M9", 191.080, 202.560],
  ["M9", 191.080, 209.560],
  ["M9", 191.080, 216.560],
  ["M9", 199.080, 242.560],
  ["M9", 199.080, 249.560],
  ["M9", 199.080, 256.560],
  ["M9", 191.080, 242.560],
  ["M9", 191.080, 249.560],
  ["M9", 191.080, 256.560],
  ["M9", 199.080, 282.560],
  ["M9", 199.080, 289.560],
  ["M9", 199.080, 296.560],
  ["M9", 191.080, 282.560],
  ["M9", 191.080, 289.560],
  ["M9", 191.080, 296.560],
  ["M9", 199.080, 322.560],
  ["M9", 199.080, 329.560],
  ["M9", 199.080, 336.560],
  ["M9", 191.080, 322.560],
  ["M9", 191.080, 329.560],
  ["M9", 191.080, 336.560],
  ["M9", 239.080, 2.560],
  ["M9", 239.080, 9.560],
  ["M9", 239.080, 16.560],
  ["M9", 231.080, 2.560],
  ["M9", 231.080, 9.560],
  ["M9", 231.080, 16.560],
  ["M9", 239.080, 42.560],
  ["M9", 239.080, 49.560],
  ["M9", 239.080, 56.560],
  ["M9", 231.080, 42.560],
  ["M9", 231.080, 49.560],
  ["M9", 231.080, 56.560],
  ["M9", 239.080, 82.560],
  ["M9", 239.080, 89.560],
  ["M9", 239.080, 96.560],
  ["M9", 231.080, 82.560],
  ["M9", 231.080, 89.560],
  ["M9", 231.080, 96.560],
  ["M9", 239.080, 122.560],
  ["M9", 239.080, 129.560],
  ["M9", 239.080, 136.560],
  ["M9", 231.080, 122.560],
  ["M9", 231.080, 129.560],
  ["M9", 231.080, 136.560],
  ["M9", 239.080, 162.560],
  ["M9", 239.080, 169.560],
  ["M9", 239.080, 176.560],
  ["M9", 231.080, 162.560],
  ["M9", 231.080, 169.560],
  ["M9", 231.080, 176.560],
  ["M9", 239.080, 202.560],
  ["M9", 239.080, 209.560],
  ["M9", 239.080, 216.560],
  ["M9", 231.080, 202.560],
  ["M9", 231.080, 209.560],
  ["M9", 231.080, 216.560],
  ["M9", 239.080, 242.560],
  ["M9", 239.080, 249.560],
  ["M9", 239.080, 256.560],
  ["M9", 231.080, 242.560],
  ["M9", 231.080, 249.560],
  ["M9", 231.080, 256.560],
  ["M9", 239.080, 282.560],
  ["M9", 239.080, 289.560],
  ["M9", 239.080, 296.560],
  ["M9", 231.080, 282.560],
  ["M9", 231.080, 289.560],
  ["M9", 231.080, 296.560],
  ["M9", 239.080, 322.560],
  ["M9", 239.080, 329.560],
  ["M9", 239.080, 336.560],
  ["M9", 231.080, 322.560],
  ["M9", 231.080, 329.560],
  ["M9", 231.080, 336.560],
  ["M9", 279.080, 2.560],
  ["M9", 279.080, 9.560],
  ["M9", 279.080, 16.560],
  ["M9", 271.080, 2.560],
  ["M9", 271.080, 9.560],
  ["M9", 271.080, 16.560],
  ["M9", 279.080, 42.560],
  ["M9", 279.080, 49.560],
  ["M9", 279.080, 56.560],
  ["M9", 271.080, 42.560],
  ["M9", 271.080, 49.560],
  ["M9", 271.080, 56.560],
  ["M9", 279.080, 82.560],
  ["M9", 279.080, 89.560],
  ["M9", 279.080, 96.560],
  ["M9", 271.080, 82.560],
  ["M9", 271.080, 89.560],
  ["M9", 271.080, 96.560],
  ["M9", 279.080, 122.560],
  ["M9", 279.080, 129.560],
  ["M9", 279.080, 136.560],
  ["M9", 271.080, 122.560],
  ["M9", 271.080, 129.560],
  ["M9", 271.080, 136.560],
  ["M9", 279.080, 162.560],
  ["M9", 279.080, 169.560],
  ["M9", 279.080, 176.560],
  ["M9", 271.080, 162.560],
  ["M9", 271.080, 169.560],
  ["M9", 271.080, 176.560],
  ["M9", 279.080, 202.560],
  ["M9", 279.080, 209.560],
  ["M9", 279.080, 216.560],
  ["M9", 271.080, 202.560],
  ["M9", 271.080, 209.560],
  ["M9", 271.080, 216.560],
  ["M9", 279.080, 242.560],
  ["M9", 279.080, 249.560],
  ["M9", 279.080, 256.560],
  ["M9", 271.080, 242.560],
  ["M9", 271.080, 249.560],
  ["M9", 271.080, 256.560],
  ["M9", 279.080, 282.560],
  ["M9", 279.080, 289.560],
  ["M9", 279.080, 296.560],
  ["M9", 271.080, 282.560],
  ["M9", 271.080, 289.560],
  ["M9", 271.080, 296.560],
  ["M9", 279.080, 322.560],
  ["M9", 279.080, 329.560],
  ["M9", 279.080, 336.560],
  ["M9", 271.080, 322.560],
  ["M9", 271.080, 329.560],
  ["M9", 271.080, 336.560],
  ["M9", 319.080, 2.560],
  ["M9", 319.080, 9.560],
  ["M9", 319.080, 16.560],
  ["M9", 311.080, 2.560],
  ["M9", 311.080, 9.560],
  ["M9", 311.080, 16.560],
  ["M9", 319.080, 42.560],
  ["M9", 319.080, 49.560],
  ["M9", 319.080, 56.560],
  ["M9", 311.080, 42.560],
  ["M9", 311.080, 49.560],
  ["M9", 311.080, 56.560],
  ["M9", 319.080, 82.560],
  ["M9", 319.080, 89.560],
  ["M9", 319.080, 96.560],
  ["M9", 311.080, 82.560],
  ["M9", 311.080, 89.560],
  ["M9", 311.080, 96.560],
  ["M9", 319.080, 122.560],
  ["M9", 319.080, 129.560],
  ["M9", 319.080, 136.560],
  ["M9", 311.080, 122.560],
  ["M9", 311.080, 129.560],
  ["M9", 311.080, 136.560],
  ["M9", 319.080, 162.560],
  ["M9", 319.080, 169.560],
  ["M9", 319.080, 176.560],
  ["M9", 311.080, 162.560],
  ["M9", 311.080, 169.560],
  ["M9", 311.080, 176.560],
  ["M9", 319.080, 202.560],
  ["M9", 319.080, 209.560],
  ["M9", 319.080, 216.560],
  ["M9", 311.080, 202.560],
  ["M9", 311.080, 209.560],
  ["M9", 311.080, 216.560],
  ["M9", 319.080, 242.560],
  ["M9", 319.080, 249.560],
  ["M9", 319.080, 256.560],
  ["M9", 311.080, 242.560],
  ["M9", 311.080, 249.560],
  ["M9", 311.080, 256.560],
  ["M9", 319.080, 282.560],
  ["M9", 319.080, 289.560],
  ["M9", 319.080, 296.560],
  ["M9", 311.080, 282.560],
  ["M9", 311.080, 289.560],
  ["M9", 311.080, 296.560],
  ["M9", 319.080, 322.560],
  ["M9", 319.080, 329.560],
  ["M9", 319.080, 336.560],
  ["M9", 311.080, 322.560],
  ["M9", 311.080, 329.560],
  ["M9", 311.080, 336.560],
  ["M9", 359.080, 2.560],
  ["M9", 359.080, 9.560],
  ["M9", 359.080, 16.560],
  ["M9", 351.080, 2.560],
  ["M9", 351.080, 9.560],
  ["M9", 351.080, 16.560],
  ["M9", 359.080, 42.560],
  ["M9", 359.080, 49.560],
  ["M9", 359.080, 56.560],
  ["M9", 351.080, 42.560],
  ["M9", 351.080, 49.560],
  ["M9", 351.080, 56.560],
  ["M9", 359.080, 82.560],
  ["M9", 359.080, 89.560],
  ["M9", 359.080, 96.560],
  ["M9", 351.080, 82.560],
  ["M9", 351.080, 89.560],
  ["M9", 351.080, 96.560],
  ["M9", 359.080, 122.560],
  ["M9", 359.080, 129.560],
  ["M9", 359.080, 136.560],
  ["M9", 351.080, 122.560],
  ["M9", 351.080, 129.560],
  ["M9", 351.080, 136.560],
  ["M9", 359.080, 162.560],
  ["M9", 359.080, 169.560],
  ["M9", 359.080, 176.560],
  ["M9", 351.080, 162.560],
  ["M9", 351.080, 169.560],
  ["M9", 351.080, 176.560],
  ["M9", 359.080, 202.560],
  ["M9", 359.080, 209.560],
  ["M9", 359.080, 216.560],
  ["M9", 351.080, 202.560],
  ["M9", 351.080, 209.560],
  ["M9", 351.080, 216.560],
  ["M9", 359.080, 242.560],
  ["M9", 359.080, 249.560],
  ["M9", 359.080, 256.560],
  ["M9", 351.080, 242.560],
  ["M9", 351.080, 249.560],
  ["M9", 351.080, 256.560],
  ["M9", 359.080, 282.560],
  ["M9", 359.080, 289.560],
  ["M9", 359.080, 296.560],
  ["M9", 351.080, 282.560],
  ["M9", 351.080, 289.560],
  ["M9", 351.080, 296.560],
  ["M9", 359.080, 322.560],
  ["M9", 359.080, 329.560],
  ["M9", 359.080, 336.560],
  ["M9", 351.080, 322.560],
  ["M9", 351.080, 329.560],
  ["M9", 351.080, 336.560],
  ["M9", 399.080, 2.560],
  ["M9", 399.080, 9.560],
  ["M9", 399.080, 16.560],
  ["M9", 391.080, 2.560],
  ["M9", 391.080, 9.560],
  ["M9", 391.080, 16.560],
  ["M9", 399.080, 42.560],
  ["M9", 399.080, 49.560],
  ["M9", 399.080, 56.560],
  ["M9", 391.080, 42.560],
  ["M9", 391.080, 49.560],
  ["M9", 391.080, 56.560],
  ["M9", 399.080, 82.560],
  ["M9", 399.080, 89.560],
  ["M9", 399.080, 96.560],
  ["M9", 391.080, 82.560],
  ["M9", 391.080, 89.560],
  ["M9", 391.080, 96.560],
  ["M9", 399.080, 122.560],
  ["M9", 399.080, 129.560],
  ["M9", 399.080, 136.560],
  ["M9", 391.080, 122.560],
  ["M9", 391.080, 129.560],
  ["M9", 391.080, 136.560],
  ["M9", 399.080, 162.560],
  ["M9", 399.080, 169.560],
  ["M9", 399.080, 176.560],
  ["M9", 391.080, 162.560],
  ["M9", 391.080, 169.560],
  ["M9", 391.080, 176.560],
  ["M9", 399.080, 202.560],
  ["M9", 399.080, 209.560],
  ["M9", 399.080, 216.560],
  ["M9", 391.080, 202.560],
  ["M9", 391.080, 209.560],
  ["M9", 391.080, 216.560],
  ["M9", 399.080, 242.560],
  ["M9", 399.080, 249.560],
  ["M9", 399.080, 256.560],
  ["M9", 391.080, 242.560],
  ["M9", 391.080, 249.560],
  ["M9", 391.080, 256.560],
  ["M9", 399.080, 282.560],
  ["M9", 399.080, 289.560],
  ["M9", 399.080, 296.560],
  ["M9", 391.080, 282.560],
  ["M9", 391.080, 289.560],
  ["M9", 391.080, 296.560],
  ["M9", 399.080, 322.560],
  ["M9", 399.080, 329.560],
  ["M9", 399.080, 336.560],
  ["M9", 391.080, 322.560],
  ["M9", 391.080, 329.560],
  ["M9", 391.080, 336.560],
  ["M9", 439.080, 2.560],
  ["M9", 439.080, 9.560],
  ["M9", 439.080, 16.560],
  ["M9", 431.080, 2.560],
  ["M9", 431.080, 9.560],
  ["M9", 431.080, 16.560],
  ["M9", 439.080, 42.560],
  ["M9", 439.080, 49.560],
  ["M9", 439.080, 56.560],
  ["M9", 431.080, 42.560],
  ["M9", 431.080, 49.560],
  ["M9", 431.080, 56.560],
  ["M9", 439.080, 82.560],
  ["M9", 439.080, 89.560],
  ["M9", 439.080, 96.560],
  ["M9", 431.080, 82.560],
  ["M9", 431.080, 89.560],
  ["M9", 431.080, 96.560],
  ["M9", 439.080, 122.560],
  ["M9", 439.080, 129.560],
  ["M9", 439.080, 136.560],
  ["M9", 431.080, 122.560],
  ["M9", 431.080, 129.560],
  ["M9", 431.080, 136.560],
  ["M9", 439.080, 162.560],
  ["M9", 439.080, 169.560],
  ["M9", 439.080, 176.560],
  ["M9", 431.080, 162.560],
  ["M9", 431.080, 169.560],
  ["M9", 431.080, 176.560],
  ["M9", 439.080, 202.560],
  ["M9", 439.080, 209.560],
  ["M9", 439.080, 216.560],
  ["M9", 431.080, 202.560],
  ["M9", 431.080, 209.560],
  ["M9", 431.080, 216.560],
  ["M9", 439.080, 242.560],
  ["M9", 439.080, 249.560],
  ["M9", 439.080, 256.560],
  ["M9", 431.080, 242.560],
  ["M9", 431.080, 249.560],
  ["M9", 431.080, 256.560],
  ["M9", 439.080, 282.560],
  ["M9", 439.080, 289.560],
  ["M9", 439.080, 296.560],
  ["M9", 431.080, 282.560],
  ["M9", 431.080, 289.560],
  ["M9", 431.080, 296.560],
  ["M9", 439.080, 322.560],
  ["M9", 439.080, 329.560],
  ["M9", 439.080, 336.560],
  ["M9", 431.080, 322.560],
  ["M9", 431.080, 329.560],
  ["M9", 431.080, 336.560],
  ["M9", 479.080, 2.560],
  ["M9", 479.080, 9.560],
  ["M9", 479.080, 16.560],
  ["M9", 471.080, 2.560],
  ["M9", 471.080, 9.560],
  ["M9", 471.080, 16.560],
  ["M9", 479.080, 42.560],
  ["M9", 479.080, 49.560],
  ["M9", 479.080, 56.560],
  ["M9", 471.080, 42.560],
  ["M9", 471.080, 49.560],
  ["M9", 471.080, 56.560],
  ["M9", 479.080, 82.560],
  ["M9", 479.080, 89.560],
  ["M9", 479.080, 96.560],
  ["M9", 471.080, 82.560],
  ["M9", 471.080, 89.560],
  ["M9", 471.080, 96.560],
  ["M9", 479.080, 122.560],
  ["M9", 479.080, 129.560],
  ["M9", 479.080, 136.560],
  ["M9", 471.080, 122.560],
  ["M9", 471.080, 129.560],
  ["M9", 471.080, 136.560],
  ["M9", 479.080, 162.560],
  ["M9", 479.080, 169.560],
  ["M9", 479.080, 176.560],
  ["M9", 471.080, 162.560],
  ["M9", 471.080, 169.560],
  ["M9", 471.080, 176.560],
  ["M9", 479.080, 202.560],
  ["M9", 479.080, 209.560],
  ["M9", 479.080, 216.560],
  ["M9", 471.080, 202.560],
  ["M9", 471.080, 209.560],
  ["M9", 471.080, 216.560],
  ["M9", 479.080, 242.560],
  ["M9", 479.080, 249.560],
  ["M9", 479.080, 256.560],
  ["M9", 471.080, 242.560],
  ["M9", 471.080, 249.560],
  ["M9", 471.080, 256.560],
  ["M9", 479.080, 282.560],
  ["M9", 479.080, 289.560],
  ["M9", 479.080, 296.560],
  ["M9", 471.080, 282.560],
  ["M9", 471.080, 289.560],
  ["M9", 471.080, 296.560],
  ["M9", 479.080, 322.560],
  ["M9", 479.080, 329.560],
  ["M9", 479.080, 336.560],
  ["M9", 471.080, 322.560],
  ["M9", 471.080, 329.560],
  ["M9", 471.080, 336.560],
  ["M9", 519.080, 2.560],
  ["M9", 519.080, 9.560],
  ["M9", 519.080, 16.560],
  ["M9", 511.080, 2.560],
  ["M9", 511.080, 9.560],
  ["M9", 511.080, 16.560],
  ["M9", 519.080, 42.560],
  ["M9", 519.080, 49.560],
  ["M9", 519.080, 56.560],
  ["M9", 511.080, 42.560],
  ["M9", 511.080, 49.560],
  ["M9", 511.080, 56.560],
  ["M9", 519.080, 82.560],
  ["M9", 519.080, 89.560],
  ["M9", 519.080, 96.560],
  ["M9", 511.080, 82.560],
  ["M9", 511.080, 89.560],
  ["M9", 511.080, 96.560],
  ["M9", 519.080, 122.560],
  ["M9", 519.080, 129.560],
  ["M9", 519.080, 136.560],
  ["M9", 511.080, 122.560],
  ["M9", 511.080, 129.560],
  ["M9", 511.080, 136.560],
  ["M9", 519.080, 162.560],
  ["M9", 519.080, 169.560],
  ["M9", 519.080, 176.560],
  ["M9", 511.080, 162.560],
  ["M9", 511.080, 169.560],
  ["M9", 511.080, 176.560],
  ["M9", 519.080, 202.560],
  ["M9", 519.080, 209.560],
  ["M9", 519.080, 216.560],
  ["M9", 511.080, 202.560],
  ["M9", 511.080, 209.560],
  ["M9", 511.080, 216.560],
  ["M9", 519.080, 242.560],
  ["M9", 519.080, 249.560],
  ["M9", 519.080, 256.560],
  ["M9", 511.080, 242.560],
  ["M9", 511.080, 249.560],
  ["M9", 511.080, 256.560],
  ["M9", 519.080, 282.560],
  ["M9", 519.080, 289.560],
  ["M9", 519.080, 296.560],
  ["M9", 511.080, 282.560],
  ["M9", 511.080, 289.560],
  ["M9", 511.080, 296.560],
  ["M9", 519.080, 322.560],
  ["M9", 519.080, 329.560],
  ["M9", 519.080, 336.560],
  ["M9", 511.080, 322.560],
  ["M9", 511.080, 329.560],
  ["M9", 511.080, 336.560],
]
sources.VSS = [
  ["M9", 19.080, 22.560],
  ["M9", 19.080, 29.560],
  ["M9", 19.080, 36.560],
  ["M9", 11.080, 22.560],
  ["M9", 11.080, 29.560],
  ["M9", 11.080, 36.560],
  ["M9", 19.080, 62.560],
  ["M9", 19.080, 69.560],
  ["M9", 19.080, 76.560],
  ["M9", 11.080, 62.560],
  ["M9", 11.080, 69.560],
  ["M9", 11.080, 76.560],
  ["M9", 19.080, 102.560],
  ["M9", 19.080, 109.560],
  ["M9", 19.080, 116.560],
  ["M9", 11.080, 102.560],
  ["M9", 11.080, 109.560],
  ["M9", 11.080, 116.560],
  ["M9", 19.080, 142.560],
  ["M9", 19.080, 149.560],
  ["M9", 19.080, 156.560],
  ["M9", 11.080, 142.560],
  ["M9", 11.080, 149.560],
  ["M9", 11.080, 156.560],
  ["M9", 19.080, 182.560],
  ["M9", 19.080, 189.560],
  ["M9", 19.080, 196.560],
  ["M9", 11.080, 182.560],
  ["M9", 11.080, 189.560],
  ["M9", 11.080, 196.560],
  ["M9", 19.080, 222.560],
  ["M9", 19.080, 229.560],
  ["M9", 19.080, 236.560],
  ["M9", 11.080, 222.560],
  ["M9", 11.080, 229.560],
  ["M9", 11.080, 236.560],
  ["M9", 19.080, 262.560],
  ["M9", 19.080, 269.560],
  ["M9", 19.080, 276.560],
  ["M9", 11.080, 262.560],
  ["M9", 11.080, 269.560],
  ["M9", 11.080, 276.560],
  ["M9", 19.080, 302.560],
  ["M9", 19.080, 309.560],
  ["M9", 19.080, 316.560],
  ["M9", 11.080, 302.560],
  ["M9", 11.080, 309.560],
  ["M9", 11.080, 316.560],
  ["M9", 59.080, 22.560],
  ["M9", 59.080, 29.560],
  ["M9", 59.080, 36.560],
  ["M9", 51.080, 22.560],
  ["M9", 51.080, 29.560],
  ["M9", 51.080, 36.560],
  ["M9", 59.080, 62.560],
  ["M9", 59.080, 69.560],
  ["M9", 59.080, 76.560],
  ["M9", 51.080, 62.560],
  ["M9", 51.080, 69.560],
  ["M9", 51.080, 76.560],
  ["M9", 59.080, 102.560],
  ["M9", 59.080, 109.560],
  ["M9", 59.080, 116.560],
  ["M9", 51.080, 102.560],
  ["M9", 51.080, 109.560],
  ["M9", 51.080, 116.560],
  ["M9", 59.080, 142.560],
  ["M9", 59.080, 149.560],
  ["M9", 59.080, 156.560],
  ["M9", 51.080, 142.560],
  ["M9", 51.080, 149.560],
  ["M9", 51.080, 156.560],
  ["M9", 59.080, 182.560],
  ["M9", 59.080, 189.560],
  ["M9", 59.080, 196.560],
  ["M9", 51.080, 182.560],
  ["M9", 51.080, 189.560],
  ["M9", 51.080, 196.560],
  ["M9", 59.080, 222.560],
  ["M9", 59.080, 229.560],
  ["M9", 59.080, 236.560],
  ["M9", 51.080, 222.560],
  ["M9", 51.080, 229.560],
  ["M9", 51.080, 236.560],
  ["M9", 59.080, 262.560],
  ["M9", 59.080, 269.560],
  ["M9", 59.080, 276.560],
  ["M9", 51.080, 262.560],
  ["M9", 51.080, 269.560],
  ["M9", 51.080, 276.560],
  ["M9", 59.080, 302.560],
  ["M9", 59.080, 309.560],
  ["M9", 59.080, 316.560],
  ["M9", 51.080, 302.560],
  ["M9", 51.080, 309.560],
  ["M9", 51.080, 316.560],
  ["M9", 99.080, 22.560],
  ["M9", 99.080, 29.560],
  ["M9", 99.080, 36.560],
  ["M9", 91.080, 22.560],
  ["M9", 91.080, 29.560],
  ["M9", 91.080, 36.560],
  ["M9", 99.080, 62.560],
  ["M9", 99.080, 69.560],
  ["M9", 99.080, 76.560],
  ["M9", 91.080, 62.560],
  ["M9", 91.080, 69.560],
  ["M9", 91.080, 76.560],
  ["M9", 99.080, 102.560],
  ["M9", 99.080, 109.560],
  ["M9", 99.080, 116.560],
  ["M9", 91.080, 102.560],
  ["M9", 91.080, 109.560],
  ["M9", 91.080, 116.560],
  ["M9", 99.080, 142.560],
  ["M9", 99.080, 149.560],
  ["M9", 99.080, 156.560],
  ["M9", 91.080, 142.560],
  ["M9", 91.080, 149.560],
  ["M9", 91.080, 156.560],
  ["M9", 99.080, 182.560],
  ["M9", 99.080, 189.560],
  ["M9", 99.080, 196.560],
  ["M9", 91.080, 182.560],
  ["M9", 91.080, 189.560],
  ["M9", 91.080, 196.560],
  ["M9", 99.080, 222.560],
  ["M9", 99.080, 229.560],
  ["M9", 99.080, 236.560],
  ["M9", 91.080, 222.560],
  ["M9", 91.080, 229.560],
  ["M9", 91.080, 236.560],
  ["M9", 99.080, 262.560],
  ["M9", 99.080, 269.560],
  ["M9", 99.080, 276.560],
  ["M9", 91.080, 262.560],
  ["M9", 91.080, 269.560],
  ["M9", 91.080, 276.560],
  ["M9", 99.080, 302.560],
  ["M9", 99.080, 309.560],
  ["M9", 99.080, 316.560],
  ["M9", 91.080, 302.560],
  ["M9", 91.080, 309.560],
  ["M9", 91.080, 316.560],
  ["M9", 139.080, 22.560],
  ["M9", 139.080, 29.560],
  ["M9", 139.080, 36.560],
  ["M9", 131.080, 22.560],
  ["M9", 131.080, 29.560],
  ["M9", 131.080, 36.560],
  ["M9", 139.080, 62.560],
  ["M9", 139.080, 69.560],
  ["M9", 139.080, 76.560],
  ["M9", 131.080, 62.560],
  ["M9", 131.080, 69.560],
  ["M9", 131.080, 76.560],
  ["M9", 139.080, 102.560],
  ["M9", 139.080, 109.560],
  ["M9", 139.080, 116.560],
  ["M9", 131.080, 102.560],
  ["M9", 131.080, 109.560],
  ["M9", 131.080, 116.560],
  ["M9", 139.080, 142.560],
  ["M9", 139.080, 149.560],
  ["M9", 139.080, 156.560],
  ["M9", 131.080, 142.560],
  ["M9", 131.080, 149.560],
  ["M9", 131.080, 156.560],
  ["M9", 139.080, 182.560],
  ["M9", 139.080, 189.560],
  ["M9", 139.080, 196.560],
  ["M9", 131.080, 182.560],
  ["M9", 131.080, 189.560],
  ["M9", 131.080, 196.560],
  ["M9", 139.080, 222.560],
  ["M9", 139.080, 229.560],
  ["M9", 139.080, 236.560],
  ["M9", 131.080, 222.560],
  ["M9", 131.080, 229.560],
  ["M9", 131.080, 236.560],
  ["M9", 139.080, 262.560],
  ["M9", 139.080, 269.560],
  ["M9", 139.080, 276.560],
  ["M9", 131.080, 262.560],
  ["M9", 131.080, 269.560],
  ["M9", 131.080, 276.560],
  ["M9", 139.080, 302.560],
  ["M9", 139.080, 309.560],
  ["M9", 139.080, 316.560],
  ["M9", 131.080, 302.560],
  ["M9", 131.080, 309.560],
  ["M9", 131.080, 316.560],
  ["M9", 179.080, 22.560],
  ["M9", 179.080, 29.560],
  ["M9", 179.080, 36.560],
  ["M9", 171.080, 22.560],
  ["M9", 171.080, 29.560],
  ["M9", 171.080, 36.560],
  ["M9", 179.080, 62.560],
  ["M9", 179.080, 69.560],
  ["M9", 179.080, 76.560],
  ["M9", 171.080, 62.560],
  ["M9", 171.080, 69.560],
  ["M9", 171.080, 76.560],
  ["M9", 179.080, 102.560],
  ["M9", 179.080, 109.560],
  ["M9", 179.080, 116.560],
  ["M9", 171.080, 102.560],
  ["M9", 171.080, 109.560],
  ["M9", 171.080, 116.560],
  ["M9", 179.080, 142.560],
  ["M9", 179.080, 149.560],
  ["M9", 179.080, 156.560],
  ["M9", 171.080, 142.560],
  ["M9", 171.080, 149.560],
  ["M9", 171.080, 156.560],
  ["M9", 179.080, 182.560],
  ["M9", 179.080, 189.560],
  ["M9", 179.080, 196.560],
  ["M9", 171.080, 182.560],
  ["M9", 171.080, 189.560],
  ["M9", 171.080, 196.560],
  ["M9", 179.080, 222.560],
  ["M9", 179.080, 229.560],
  ["M9", 179.080, 236.560],
  ["M9", 171.080, 222.560],
  ["M9", 171.080, 229.560],
  ["M9", 171.080, 236.560],
  ["M9", 179.080, 262.560],
  ["M9", 179.080, 269.560],
  ["M9", 179.080, 276.560],
  ["M9", 171.080, 262.560],
  ["M9", 171.080, 269.560],
  ["M9", 171.080, 276.560],
  ["M9", 179.080, 302.560],
  ["M9", 179.080, 309.560],
  ["M9", 179.080, 316.560],
  ["M9", 171.080, 302.560],
  ["M9", 171.080, 309.560],
  ["M9", 171.080, 316.560],
  ["M9", 219.080, 22.560],
  ["M9", 219.080, 29.560],
  ["M9", 219.080, 36.560],
  ["M9", 211.080, 22.560],
  ["M9", 211.080, 29.560],
  ["M9", 211.080, 36.560],
  ["M9", 219.080, 62.560],
  ["M9", 219.080, 69.560],
  ["M9", 219.080, 76.560],
  ["M9", 211.080, 62.560],
  ["M9", 211.080, 69.560],
  ["M9", 211.080, 76.560],
  ["M9", 219.080, 102.560],
  ["M9", 219.080, 109.560],
  ["M9", 219.080, 116.560],
  ["M9", 211.080, 102.560],
  ["M9", 211.080, 109.560],
  ["M9", 211.080, 116.560],
  ["M9", 219.080, 142.560],
  ["M9", 219.080, 149.560],
  ["M9", 219.080, 156.560],
  ["M9", 211.080, 142.560],
  ["M9", 211.080, 149.560],
  ["M9", 211.080, 156.560],
  ["M9", 219.080, 182.560],
  ["M9", 219.080, 189.560],
  ["M9", 219.080, 196.560],
  ["M9", 211.080, 182.560],
  ["M9", 211.080, 189.560],
  ["M9", 211.080, 196.560],
  ["M9", 219.080, 222.560],
  ["M9", 219.080, 229.560],
  ["M9", 219.080, 236.560],
  ["M9", 211.080, 222.560],
  ["M9", 211.080, 229.560],
  ["M9", 211.080, 236.560],
  ["M9", 219.080, 262.560],
  ["M9", 219.080, 269.560],
  ["M9", 219.080, 276.560],
  ["M9", 211.080, 262.560],
  ["M9", 211.080, 269.560],
  ["M9", 211.080, 276.560],
  ["M9", 219.080, 302.560],
  ["M9", 219.080, 309.560],
  ["M9", 219.080, 316.560],
  ["M9", 211.080, 302.560],
  ["M9", 211.080, 309.560],
  ["M9", 211.080, 316.560],
  ["M9", 259.080, 22.560],
  ["M9", 259.080, 29.560],
  ["M9", 259.080, 36.560],
  ["M9", 251.080, 22.560],
  ["M9", 251.080, 29.560],
  ["M9", 251.080, 36.560],
  ["M9", 259.080, 62.560],
  ["M9", 259.080, 69.560],
  ["M9", 259.080, 76.560],
  ["M9", 251.080, 62.560],
  ["M9", 251.080, 69.560],
  ["M9", 251.080, 76.560],
  ["M9", 259.080, 102.560],
  ["M9", 259.080, 109.560],
  ["M9", 259.080, 116.560],
  ["M9", 251.080, 102.560],
  ["M9", 251.080, 109.560],
  ["M9", 251.080, 116.560],
  ["M9", 259.080, 142.560],
  ["M9", 259.080, 149.560],
  ["M9", 259.080, 156.560],
  ["M9", 251.080, 142.560],
  ["M9", 251.080, 149.560],
  ["M9", 251.080, 156.560],
  ["M9", 259.080, 182.560],
  ["M9", 259.080, 189.560],
  ["M9", 259.080, 196.560],
  ["M9", 251.080, 182.560],
  ["M9", 251.080, 189.560],
  ["M9", 251.080, 196.560],
  ["M9", 259.080, 222.560],
  ["M9", 259.080, 229.560],
  ["M9", 259.080, 236.560],
  ["M9", 251.080, 222.560],
  ["M9", 251.080, 229.560],
  ["M9", 251.080, 236.560],
  ["M9", 259.080, 262.560],
  ["M9", 259.080, 269.560],
  ["M9", 259.080, 276.560],
  ["M9", 251.080, 262.560],
  ["M9", 251.080, 269.560],
  ["M9", 251.080, 276.560],
  ["M9", 259.080, 302.560],
  ["M9", 259.080, 309.560],
  ["M9", 259.080, 316.560],
  ["M9", 251.080, 302.560],
  ["M9", 251.080, 309.560],
  ["M9", 251.080, 316.560],
  ["M9", 299.080, 22.560],
  ["M9", 299.080, 29.560],
  ["M9", 299.080, 36.560],
  ["M9", 291.080, 22.560],
  ["M9", 291.080, 29.560],
  ["M9", 291.080, 36.560],
  ["M9", 299.080, 62.560],
  ["M9", 299.080, 69.560],
  ["M9", 299.080, 76.560],
  ["M9", 291.080, 62.560],
  ["M9", 291.080, 69.560],
  ["M9", 291.080, 76.560],
  ["M9", 299.080, 102.560],
  ["M9", 299.080, 109.560],
  ["M9", 299.080, 116.560],
  ["M9", 291.080, 102.560],
  ["M9", 291.080, 109.560],
  ["M9", 291.080, 116.560],
  ["M9", 299.080, 142.560],
  ["M9", 299.080, 149.560],
  ["M9", 299.080, 156.560],
  ["M9", 291.080, 142.560],
  ["M9", 291.080, 149.560],
  ["M9", 291.080, 156.560],
  ["M9", 299.080, 182.560],
  ["M9", 299.080, 189.560],
  ["M9", 299.080, 196.560],
  ["M9", 291.080, 182.560],
  ["M9", 291.080, 189.560],
  ["M9", 291.080, 196.560],
  ["M9", 299.080, 222.560],
  ["M9", 299.080, 229.560],
  ["M9", 299.080, 236.560],
  ["M9", 291.080, 222.560],
  ["M9", 291.080, 229.560],
  ["M9", 291.080, 236.560],
  ["M9", 299.080, 262.560],
  ["M9", 299.080, 269.560],
  ["M9", 299.080, 276.560],
  ["M9", 291.080, 262.560],
  ["M9", 291.080, 269.560],
  ["M9", 291.080, 276.560],
  ["M9", 299.080, 302.560],
  ["M9", 299.080, 309.560],
  ["M9", 299.080, 316.560],
  ["M9", 291.080, 302.560],
  ["M9", 291.080, 309.560],
  ["M9", 291.080, 316.560],
  ["M9", 339.080, 22.560],
  ["M9", 339.080, 29.560],
  ["M9", 339.080, 36.560],
  ["M9", 331.080, 22.560],
  ["M9", 331.080, 29.560],
  ["M9", 331.080, 36.560],
  ["M9", 339.080, 62.560],
  ["M9", 339.080, 69.560],
  ["M9", 339.080, 76.560],
  ["M9", 331.080, 62.560],
  ["M9", 331.080, 69.560],
  ["M9", 331.080, 76.560],
  ["M9", 339.080, 102.560],
  ["M9", 339.080, 109.560],
  ["M9", 339.080, 116.560],
  ["M9", 331.080, 102.560],
  ["M9", 331.080, 109.560],
  ["M9", 331.080, 116.560],
  ["M9", 339.080, 142.560],
  ["M9", 339.080, 149.560],
  ["M9", 339.080, 156.560],
  ["M9", 331.080, 142.560],
  ["M9", 331.080, 149.560],
  ["M9", 331.080, 156.560],
  ["M9", 339.080, 182.560],
  ["M9", 339.080, 189.560],
  ["M9", 339.080, 196.560],
  ["M9", 331.080, 182.560],
  ["M9", 331.080, 189.560],
  ["M9", 331.080, 196.560],
  ["M9", 339.080, 222.560],
  ["M9", 339.080, 229.560],
  ["M9", 339.080, 236.560],
  ["M9", 331.080, 222.560],
  ["M9", 331.080, 229.560],
  ["M9", 331.080, 236.560],
  ["M9", 339.080, 262.560],
  ["M9", 339.080, 269.560],
  ["M9", 339.080, 276.560],
  ["M9", 331.080, 262.560],
  ["M9", 331.080, 269.560],
  ["M9", 331.080, 276.560],
  ["M9", 339.080, 302.560],
  ["M9", 339.080, 309.560],
  ["M9", 339.080, 316.560],
  ["M9", 331.080, 302.560],
  ["M9", 331.080, 309.560],
  ["M9", 331.080, 316.560],
  ["M9", 379.080, 22.560],
  ["M9", 379.080, 29.560],
  ["M9", 379.080, 36.560],
  ["M9", 371.080, 22.560],
  ["M9", 371.080, 29.560],
  ["M9", 371.080, 36.560],
  ["M9", 379.080, 62.560],
  ["M9", 379.080, 69.560],
  ["M9", 379.080, 76.560],
  ["M9", 371.080, 62.560],
  ["M9", 371.080, 69.560],
  ["M9", 371.080, 76.560],
  ["M9", 379.080, 102.560],
  ["M9", 379.080, 109.560],
  ["M9", 379.080, 116.560],
  ["M9", 371.080, 102.560],
  ["M9", 371.080, 109.560],
  ["M9", 371.080, 116.560],
  ["M9", 379.080, 142.560],
  ["M9", 379.080, 149.560],
  ["M9", 379.080, 156.560],
  ["M9", 371.080, 142.560],
  ["M9", 371.080, 149.560],
  ["M9", 371.080, 156.560],
  ["M9", 379.080, 182.560],
  ["M9", 379.080, 189.560],
  ["M9", 379.080, 196.560],
  ["M9", 371.080, 182.560],
  ["M9", 371.080, 189.560],
  ["M9", 371.080, 196.560],
  ["M9", 379.080, 222.560],
  ["M9", 379.080, 229.560],
  ["M9", 379.080, 236.560],
  ["M9", 371.080, 222.560],
  ["M9", 371.080, 229.560],
  ["M9", 371.080, 236.560],
  ["M9", 379.080, 262.560],
  ["M9", 379.080, 269.560],
  ["M9", 379.080, 276.560],
  ["M9", 371.080, 262.560],
  ["M9", 371.080, 269.560],
  ["M9", 371.080, 276.560],
  ["M9", 379.080, 302.560],
  ["M9", 379.080, 309.560],
  ["M9", 379.080, 316.560],
  ["M9", 371.080, 302.560],
  ["M9", 371.080, 309.560],
  ["M9", 371.080, 316.560],
  ["M9", 419.080, 22.560],
  ["M9", 419.080, 29.560],
  ["M9", 419.080, 36.560],
  ["M9", 411.080, 22.560],
  ["M9", 411.080, 29.560],
  ["M9", 411.080, 36.560],
  ["M9", 419.080, 62.560],
  ["M9", 419.080, 69.560],
  ["M9", 419.080, 76.560],
  ["M9", 411.080, 62.560],
  ["M9", 411.080, 69.560],
  ["M9", 411.080, 76.560],
  ["M9", 419.080, 102.560],
  ["M9", 419.080, 109.560],
  ["M9", 419.080, 116.560],
  ["M9", 411.080, 102.560],
  ["M9", 411.080, 109.560],
  ["M9", 411.080, 116.560],
  ["M9", 419.080, 142.560],
  ["M9", 419.080, 149.560],
  ["M9", 419.080, 156.560],
  ["M9", 411.080, 142.560],
  ["M9", 411.080, 149.560],
  ["M9", 411.080, 156.560],
  ["M9", 419.080, 182.560],
  ["M9", 419.080, 189.560],
  ["M9", 419.080, 196.560],
  ["M9", 411.080, 182.560],
  ["M9", 411.080, 189.560],
  ["M9", 411.080, 196.560],
  ["M9", 419.080, 222.560],
  ["M9", 419.080, 229.560],
  ["M9", 419.080, 236.560],
  ["M9", 411.080, 222.560],
  ["M9", 411.080, 229.560],
  ["M9", 411.080, 236.560],
  ["M9", 419.080, 262.560],
  ["M9", 419.080, 269.560],
  ["M9", 419.080, 276.560],
  ["M9", 411.080, 262.560],
  ["M9", 411.080, 269.560],
  ["M9", 411.080, 276.560],
  ["M9", 419.080, 302.560],
  ["M9", 419.080, 309.560],
  ["M9", 419.080, 316.560],
  ["M9", 411.080, 302.560],
  ["M9", 411.080, 309.560],
  ["M9", 411.080, 316.560],
  ["M9", 459.080, 22.560],
  ["M9", 459.080, 29.560],
  ["M9", 459.080, 36.560],
  ["M9", 451.080, 22.560],
  ["M9", 451.080, 29.560],
  ["M9", 451.080, 36.560],
  ["M9", 459.080, 62.560],
  ["M9", 459.080, 69.560],
  ["M9", 459.080, 76.560],
  ["M9", 451.080, 62.560],
  ["M9", 451.080, 69.560],
  ["M9", 451.080, 76.560],
  ["M9", 459.080, 102.560],
  ["M9", 459.080, 109.560],
  ["M9", 459.080, 116.560],
  ["M9", 451.080, 102.560],
  ["M9", 451.080, 109.560],
  ["M9", 451.080, 116.560],
  ["M9", 459.080, 142.560],
  ["M9", 459.080, 149.560],
  ["M9", 459.080, 156.560],
  ["M9", 451.080, 142.560],
  ["M9", 451.080, 149.560],
  ["M9", 451.080, 156.560],
  ["M9", 459.080, 182.560],
  ["M9", 459.080, 189.560],
  ["M9", 459.080, 196.560],
  ["M9", 451.080, 182.560],
  ["M9", 451.080, 189.560],
  ["M9", 451.080, 196.560],
  ["M9", 459.080, 222.560],
  ["M9", 459.080, 229.560],
  ["M9", 459.080, 236.560],
  ["M9", 451.080, 222.560],
  ["M9", 451.080, 229.560],
  ["M9", 451.080, 236.560],
  ["M9", 459.080, 262.560],
  ["M9", 459.080, 269.560],
  ["M9", 459.080, 276.560],
  ["M9", 451.080, 262.560],
  ["M9", 451.080, 269.560],
  ["M9", 451.080, 276.560],
  ["M9", 459.080, 302.560],
  ["M9", 459.080, 309.560],
  ["M9", 459.080, 316.560],
  ["M9", 451.080, 302.560],
  ["M9", 451.080, 309.560],
  ["M9", 451.080, 316.560],
  ["M9", 499.080, 22.560],
  ["M9", 499.080, 29.560],
  ["M9", 499.080, 36.560],
  ["M9", 491.080, 22.560],
  ["M9", 491.080, 29.560],
  ["M9", 491.080, 36.560],
  ["M9", 499.080, 62.560],
  ["M9", 499.080, 69.560],
  ["M9", 499.080, 76.560],
  ["M9", 491.080, 62.560],
  ["M9", 491.080, 69.560],
  ["M9", 491.080, 76.560],
  ["M9", 499.080, 102.560],
  ["M9", 499.080, 109.560],
  ["M9", 499.080, 116.560],
  ["M9", 491.080, 102.560],
  ["M9", 491.080, 109.560],
  ["M9", 491.080, 116.560],
  ["M9", 499.080, 142.560],
  ["M9", 499.080, 149.560],
  ["M9", 499.080, 156.560],
  ["M9", 491.080, 142.560],
  ["M9", 491.080, 149.560],
  ["M9", 491.080, 156.560],
  ["M9", 499.080, 182.560],
  ["M9", 499.080, 189.560],
  ["M9", 499.080, 196.560],
  ["M9", 491.080, 182.560],
  ["M9", 491.080, 189.560],
  ["M9", 491.080, 196.560],
  ["M9", 499.080, 222.560],
  ["M9", 499.080, 229.560],
  ["M9", 499.080, 236.560],
  ["M9", 491.080, 222.560],
  ["M9", 491.080, 229.560],
  ["M9", 491.080, 236.560],
  ["M9", 499.080, 262.560],
  ["M9", 499.080, 269.560],
  ["M9", 499.080, 276.560],
  ["M9", 491.080, 262.560],
  ["M9", 491.080, 269.560],
  ["M9", 491.080, 276.560],
  ["M9", 499.080, 302.560],
  ["M9", 499.080, 309.560],
  ["M9", 499.080, 316.560],
  ["M9", 491.080, 302.560],
  ["M9", 491.080, 309.560],
  ["M9", 491.080, 316.560],
  ["M9", 539.080, 22.560],
  ["M9", 539.080, 29.560],
  ["M9", 539.080, 36.560],
  ["M9", 531.080, 22.560],
  ["M9", 531.080, 29.560],
  ["M9", 531.080, 36.560],
  ["M9", 539.080, 62.560],
  ["M9", 539.080, 69.560],
  ["M9", 539.080, 76.560],
  ["M9", 531.080, 62.560],
  ["M9", 531.080, 69.560],
  ["M9", 531.080, 76.560],
  ["M9", 539.080, 102.560],
  ["M9", 539.080, 109.560],
  ["M9", 539.080, 116.560],
  ["M9", 531.080, 102.560],
  ["M9", 531.080, 109.560],
  ["M9", 531.080, 116.560],
  ["M9", 539.080, 142.560],
  ["M9", 539.080, 149.560],
  ["M9", 539.080, 156.560],
  ["M9", 531.080, 142.560],
  ["M9", 531.080, 149.560],
  ["M9", 531.080, 156.560],
  ["M9", 539.080, 182.560],
  ["M9", 539.080, 189.560],
  ["M9", 539.080, 196.560],
  ["M9", 531.080, 182.560],
  ["M9", 531.080, 189.560],
  ["M9", 531.080, 196.560],
  ["M9", 539.080, 222.560],
  ["M9", 539.080, 229.560],
  ["M9", 539.080, 236.560],
  ["M9", 531.080, 222.560],
  ["M9", 531.080, 229.560],
  ["M9", 531.080, 236.560],
  ["M9", 539.080, 262.560],
  ["M9", 539.080, 269.560],
  ["M9", 539.080, 276.560],
  ["M9", 531.080, 262.560],
  ["M9", 531.080, 269.560],
  ["M9", 531.080, 276.560],
  ["M9", 539.080, 302.560],
  ["M9", 539.080, 309.560],
  ["M9", 539.080, 316.560],
  ["M9", 531.080, 302.560],
  ["M9", 531.080, 309.560],
  ["M9", 531.080, 316.560],
]
