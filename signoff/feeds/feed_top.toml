# Written by flow/top_feeds.py from the routed top: points on the M9 straps inside the bump landing squares.
[power]
sources.VDD = [["M9", 781.580, 66.000], ["M9", 781.580, 68.000], ["M9", 781.580, 70.000], ["M9", 781.580, 72.000], ["M9", 781.580, 74.000], ["M9", 781.580, 76.000], ["M9", 781.580, 78.000], ["M9", 781.580, 80.000], ["M9", 781.580, 82.000], ["M9", 781.580, 84.000], ["M9", 775.580, 66.000], ["M9", 775.580, 68.000], ["M9", 775.580, 70.000], ["M9", 775.580, 72.000], ["M9", 775.580, 74.000], ["M9", 775.580, 76.000], ["M9", 775.580, 78.000], ["M9", 775.580, 80.000], ["M9", 775.580, 82.000], ["M9", 775.580, 84.000], ["M9", 769.580, 66.000], ["M9", 769.580, 68.000], ["M9", 769.580, 70.000], ["M9", 769.580, 72.000], ["M9", 769.580, 74.000], ["M9", 769.580, 76.000], ["M9", 769.580, 78.000], ["M9", 769.580, 80.000], ["M9", 769.580, 82.000], ["M9", 769.580, 84.000], ["M9", 733.580, 15.281], ["M9", 733.580, 17.311], ["M9", 733.580, 19.341], ["M9", 733.580, 21.371], ["M9", 733.580, 23.401], ["M9", 733.580, 25.431], ["M9", 733.580, 27.461], ["M9", 733.580, 29.491], ["M9", 733.580, 31.521], ["M9", 733.580, 33.550], ["M9", 733.580, 116.322], ["M9", 733.580, 118.344], ["M9", 733.580, 120.365], ["M9", 733.580, 122.387], ["M9", 733.580, 124.408], ["M9", 733.580, 126.430], ["M9", 733.580, 128.451], ["M9", 733.580, 130.473], ["M9", 733.580, 132.494], ["M9", 733.580, 134.516], ["M9", 727.580, 15.281], ["M9", 727.580, 17.311], ["M9", 727.580, 19.341], ["M9", 727.580, 21.371], ["M9", 727.580, 23.401], ["M9", 727.580, 25.431], ["M9", 727.580, 27.461], ["M9", 727.580, 29.491], ["M9", 727.580, 31.521], ["M9", 727.580, 33.550], ["M9", 727.580, 116.322], ["M9", 727.580, 118.344], ["M9", 727.580, 120.365], ["M9", 727.580, 122.387], ["M9", 727.580, 124.408], ["M9", 727.580, 126.430], ["M9", 727.580, 128.451], ["M9", 727.580, 130.473], ["M9", 727.580, 132.494], ["M9", 727.580, 134.516], ["M9", 721.580, 15.281], ["M9", 721.580, 17.311], ["M9", 721.580, 19.341], ["M9", 721.580, 21.371], ["M9", 721.580, 23.401], ["M9", 721.580, 25.431], ["M9", 721.580, 27.461], ["M9", 721.580, 29.491], ["M9", 721.580, 31.521], ["M9", 721.580, 33.550], ["M9", 721.580, 116.322], ["M9", 721.580, 118.344], ["M9", 721.580, 120.365], ["M9", 721.580, 122.387], ["M9", 721.580, 124.408], ["M9", 721.580, 126.430], ["M9", 721.580, 128.451], ["M9", 721.580, 130.473], ["M9", 721.580, 132.494], ["M9", 721.580, 134.516], ["M9", 715.580, 15.281], ["M9", 715.580, 17.311], ["M9", 715.580, 19.341], ["M9", 715.580, 21.371], ["M9", 715.580, 23.401], ["M9", 715.580, 25.431], ["M9", 715.580, 27.461], ["M9", 715.580, 29.491], ["M9", 715.580, 31.521], ["M9", 715.580, 33.550], ["M9", 715.580, 116.322], ["M9", 715.580, 118.344], ["M9", 715.580, 120.365], ["M9", 715.580, 122.387], ["M9", 715.580, 124.408], ["M9", 715.580, 126.430], ["M9", 715.580, 128.451], ["M9", 715.580, 130.473], ["M9", 715.580, 132.494], ["M9", 715.580, 134.516], ["M9", 679.580, 66.000], ["M9", 679.580, 68.000], ["M9", 679.580, 70.000], ["M9", 679.580, 72.000], ["M9", 679.580, 74.000], ["M9", 679.580, 76.000], ["M9", 679.580, 78.000], ["M9", 679.580, 80.000], ["M9", 679.580, 82.000], ["M9", 679.580, 84.000], ["M9", 673.580, 66.000], ["M9", 673.580, 68.000], ["M9", 673.580, 70.000], ["M9", 673.580, 72.000], ["M9", 673.580, 74.000], ["M9", 673.580, 76.000], ["M9", 673.580, 78.000], ["M9", 673.580, 80.000], ["M9", 673.580, 82.000], ["M9", 673.580, 84.000], ["M9", 667.580, 66.000], ["M9", 667.580, 68.000], ["M9", 667.580, 70.000], ["M9", 667.580, 72.000], ["M9", 667.580, 74.000], ["M9", 667.580, 76.000], ["M9", 667.580, 78.000], ["M9", 667.580, 80.000], ["M9", 667.580, 82.000], ["M9", 667.580, 84.000], ["M9", 631.580, 15.281], ["M9", 631.580, 17.311], ["M9", 631.580, 19.341], ["M9", 631.580, 21.371], ["M9", 631.580, 23.401], ["M9", 631.580, 25.431], ["M9", 631.580, 27.461], ["M9", 631.580, 29.491], ["M9", 631.580, 31.521], ["M9", 631.580, 33.550], ["M9", 631.580, 116.322], ["M9", 631.580, 118.344], ["M9", 631.580, 120.365], ["M9", 631.580, 122.387], ["M9", 631.580, 124.408], ["M9", 631.580, 126.430], ["M9", 631.580, 128.451], ["M9", 631.580, 130.473], ["M9", 631.580, 132.494], ["M9", 631.580, 134.516], ["M9", 625.580, 15.281], ["M9", 625.580, 17.311], ["M9", 625.580, 19.341], ["M9", 625.580, 21.371], ["M9", 625.580, 23.401], ["M9", 625.580, 25.431], ["M9", 625.580, 27.461], ["M9", 625.580, 29.491], ["M9", 625.580, 31.521], ["M9", 625.580, 33.550], ["M9", 625.580, 116.322], ["M9", 625.580, 118.344], ["M9", 625.580, 120.365], ["M9", 625.580, 122.387], ["M9", 625.580, 124.408], ["M9", 625.580, 126.430], ["M9", 625.580, 128.451], ["M9", 625.580, 130.473], ["M9", 625.580, 132.494], ["M9", 625.580, 134.516], ["M9", 619.580, 15.281], ["M9", 619.580, 17.311], ["M9", 619.580, 19.341], ["M9", 619.580, 21.371], ["M9", 619.580, 23.401], ["M9", 619.580, 25.431], ["M9", 619.580, 27.461], ["M9", 619.580, 29.491], ["M9", 619.580, 31.521], ["M9", 619.580, 33.550], ["M9", 619.580, 116.322], ["M9", 619.580, 118.344], ["M9", 619.580, 120.365], ["M9", 619.580, 122.387], ["M9", 619.580, 124.408], ["M9", 619.580, 126.430], ["M9", 619.580, 128.451], ["M9", 619.580, 130.473], ["M9", 619.580, 132.494], ["M9", 619.580, 134.516], ["M9", 583.580, 66.000], ["M9", 583.580, 68.000], ["M9", 583.580, 70.000], ["M9", 583.580, 72.000], ["M9", 583.580, 74.000], ["M9", 583.580, 76.000], ["M9", 583.580, 78.000], ["M9", 583.580, 80.000], ["M9", 583.580, 82.000], ["M9", 583.580, 84.000], ["M9", 577.580, 66.000], ["M9", 577.580, 68.000], ["M9", 577.580, 70.000], ["M9", 577.580, 72.000], ["M9", 577.580, 74.000], ["M9", 577.580, 76.000], ["M9", 577.580, 78.000], ["M9", 577.580, 80.000], ["M9", 577.580, 82.000], ["M9", 577.580, 84.000], ["M9", 571.580, 66.000], ["M9", 571.580, 68.000], ["M9", 571.580, 70.000], ["M9", 571.580, 72.000], ["M9", 571.580, 74.000], ["M9", 571.580, 76.000], ["M9", 571.580, 78.000], ["M9", 571.580, 80.000], ["M9", 571.580, 82.000], ["M9", 571.580, 84.000], ["M9", 565.580, 66.000], ["M9", 565.580, 68.000], ["M9", 565.580, 70.000], ["M9", 565.580, 72.000], ["M9", 565.580, 74.000], ["M9", 565.580, 76.000], ["M9", 565.580, 78.000], ["M9", 565.580, 80.000], ["M9", 565.580, 82.000], ["M9", 565.580, 84.000], ["M9", 529.580, 15.281], ["M9", 529.580, 17.311], ["M9", 529.580, 19.341], ["M9", 529.580, 21.371], ["M9", 529.580, 23.401], ["M9", 529.580, 25.431], ["M9", 529.580, 27.461], ["M9", 529.580, 29.491], ["M9", 529.580, 31.521], ["M9", 529.580, 33.550], ["M9", 529.580, 116.322], ["M9", 529.580, 118.344], ["M9", 529.580, 120.365], ["M9", 529.580, 122.387], ["M9", 529.580, 124.408], ["M9", 529.580, 126.430], ["M9", 529.580, 128.451], ["M9", 529.580, 130.473], ["M9", 529.580, 132.494], ["M9", 529.580, 134.516], ["M9", 523.580, 15.281], ["M9", 523.580, 17.311], ["M9", 523.580, 19.341], ["M9", 523.580, 21.371], ["M9", 523.580, 23.401], ["M9", 523.580, 25.431], ["M9", 523.580, 27.461], ["M9", 523.580, 29.491], ["M9", 523.580, 31.521], ["M9", 523.580, 33.550], ["M9", 523.580, 116.322], ["M9", 523.580, 118.344], ["M9", 523.580, 120.365], ["M9", 523.580, 122.387], ["M9", 523.580, 124.408], ["M9", 523.580, 126.430], ["M9", 523.580, 128.451], ["M9", 523.580, 130.473], ["M9", 523.580, 132.494], ["M9", 523.580, 134.516], ["M9", 517.580, 15.281], ["M9", 517.580, 17.311], ["M9", 517.580, 19.341], ["M9", 517.580, 21.371], ["M9", 517.580, 23.401], ["M9", 517.580, 25.431], ["M9", 517.580, 27.461], ["M9", 517.580, 29.491], ["M9", 517.580, 31.521], ["M9", 517.580, 33.550], ["M9", 517.580, 116.322], ["M9", 517.580, 118.344], ["M9", 517.580, 120.365], ["M9", 517.580, 122.387], ["M9", 517.580, 124.408], ["M9", 517.580, 126.430], ["M9", 517.580, 128.451], ["M9", 517.580, 130.473], ["M9", 517.580, 132.494], ["M9", 517.580, 134.516], ["M9", 481.580, 66.000], ["M9", 481.580, 68.000], ["M9", 481.580, 70.000], ["M9", 481.580, 72.000], ["M9", 481.580, 74.000], ["M9", 481.580, 76.000], ["M9", 481.580, 78.000], ["M9", 481.580, 80.000], ["M9", 481.580, 82.000], ["M9", 481.580, 84.000], ["M9", 475.580, 66.000], ["M9", 475.580, 68.000], ["M9", 475.580, 70.000], ["M9", 475.580, 72.000], ["M9", 475.580, 74.000], ["M9", 475.580, 76.000], ["M9", 475.580, 78.000], ["M9", 475.580, 80.000], ["M9", 475.580, 82.000], ["M9", 475.580, 84.000], ["M9", 469.580, 66.000], ["M9", 469.580, 68.000], ["M9", 469.580, 70.000], ["M9", 469.580, 72.000], ["M9", 469.580, 74.000], ["M9", 469.580, 76.000], ["M9", 469.580, 78.000], ["M9", 469.580, 80.000], ["M9", 469.580, 82.000], ["M9", 469.580, 84.000], ["M9", 433.580, 15.281], ["M9", 433.580, 17.311], ["M9", 433.580, 19.341], ["M9", 433.580, 21.371], ["M9", 433.580, 23.401], ["M9", 433.580, 25.431], ["M9", 433.580, 27.461], ["M9", 433.580, 29.491], ["M9", 433.580, 31.521], ["M9", 433.580, 33.550], ["M9", 433.580, 116.322], ["M9", 433.580, 118.344], ["M9", 433.580, 120.365], ["M9", 433.580, 122.387], ["M9", 433.580, 124.408], ["M9", 433.580, 126.430], ["M9", 433.580, 128.451], ["M9", 433.580, 130.473], ["M9", 433.580, 132.494], ["M9", 433.580, 134.516], ["M9", 427.580, 15.281], ["M9", 427.580, 17.311], ["M9", 427.580, 19.341], ["M9", 427.580, 21.371], ["M9", 427.580, 23.401], ["M9", 427.580, 25.431], ["M9", 427.580, 27.461], ["M9", 427.580, 29.491], ["M9", 427.580, 31.521], ["M9", 427.580, 33.550], ["M9", 427.580, 116.322], ["M9", 427.580, 118.344], ["M9", 427.580, 120.365], ["M9", 427.580, 122.387], ["M9", 427.580, 124.408], ["M9", 427.580, 126.430], ["M9", 427.580, 128.451], ["M9", 427.580, 130.473], ["M9", 427.580, 132.494], ["M9", 427.580, 134.516], ["M9", 421.580, 15.281], ["M9", 421.580, 17.311], ["M9", 421.580, 19.341], ["M9", 421.580, 21.371], ["M9", 421.580, 23.401], ["M9", 421.580, 25.431], ["M9", 421.580, 27.461], ["M9", 421.580, 29.491], ["M9", 421.580, 31.521], ["M9", 421.580, 33.550], ["M9", 421.580, 116.322], ["M9", 421.580, 118.344], ["M9", 421.580, 120.365], ["M9", 421.580, 122.387], ["M9", 421.580, 124.408], ["M9", 421.580, 126.430], ["M9", 421.580, 128.451], ["M9", 421.580, 130.473], ["M9", 421.580, 132.494], ["M9", 421.580, 134.516], ["M9", 415.580, 15.281], ["M9", 415.580, 17.311], ["M9", 415.580, 19.341], ["M9", 415.580, 21.371], ["M9", 415.580, 23.401], ["M9", 415.580, 25.431], ["M9", 415.580, 27.461], ["M9", 415.580, 29.491], ["M9", 415.580, 31.521], ["M9", 415.580, 33.550], ["M9", 415.580, 116.322], ["M9", 415.580, 118.344], ["M9", 415.580, 120.365], ["M9", 415.580, 122.387], ["M9", 415.580, 124.408], ["M9", 415.580, 126.430], ["M9", 415.580, 128.451], ["M9", 415.580, 130.473], ["M9", 415.580, 132.494], ["M9", 415.580, 134.516], ["M9", 379.580, 66.000], ["M9", 379.580, 68.000], ["M9", 379.580, 70.000], ["M9", 379.580, 72.000], ["M9", 379.580, 74.000], ["M9", 379.580, 76.000], ["M9", 379.580, 78.000], ["M9", 379.580, 80.000], ["M9", 379.580, 82.000], ["M9", 379.580, 84.000], ["M9", 373.580, 66.000], ["M9", 373.580, 68.000], ["M9", 373.580, 70.000], ["M9", 373.580, 72.000], ["M9", 373.580, 74.000], ["M9", 373.580, 76.000], ["M9", 373.580, 78.000], ["M9", 373.580, 80.000], ["M9", 373.580, 82.000], ["M9", 373.580, 84.000], ["M9", 367.580, 66.000], ["M9", 367.580, 68.000], ["M9", 367.580, 70.000], ["M9", 367.580, 72.000], ["M9", 367.580, 74.000], ["M9", 367.580, 76.000], ["M9", 367.580, 78.000], ["M9", 367.580, 80.000], ["M9", 367.580, 82.000], ["M9", 367.580, 84.000], ["M9", 331.580, 15.281], ["M9", 331.580, 17.311], ["M9", 331.580, 19.341], ["M9", 331.580, 21.371], ["M9", 331.580, 23.401], ["M9", 331.580, 25.431], ["M9", 331.580, 27.461], ["M9", 331.580, 29.491], ["M9", 331.580, 31.521], ["M9", 331.580, 33.550], ["M9", 331.580, 116.322], ["M9", 331.580, 118.344], ["M9", 331.580, 120.365], ["M9", 331.580, 122.387], ["M9", 331.580, 124.408], ["M9", 331.580, 126.430], ["M9", 331.580, 128.451], ["M9", 331.580, 130.473], ["M9", 331.580, 132.494], ["M9", 331.580, 134.516], ["M9", 325.580, 15.281], ["M9", 325.580, 17.311], ["M9", 325.580, 19.341], ["M9", 325.580, 21.371], ["M9", 325.580, 23.401], ["M9", 325.580, 25.431], ["M9", 325.580, 27.461], ["M9", 325.580, 29.491], ["M9", 325.580, 31.521], ["M9", 325.580, 33.550], ["M9", 325.580, 116.322], ["M9", 325.580, 118.344], ["M9", 325.580, 120.365], ["M9", 325.580, 122.387], ["M9", 325.580, 124.408], ["M9", 325.580, 126.430], ["M9", 325.580, 128.451], ["M9", 325.580, 130.473], ["M9", 325.580, 132.494], ["M9", 325.580, 134.516], ["M9", 319.580, 15.281], ["M9", 319.580, 17.311], ["M9", 319.580, 19.341], ["M9", 319.580, 21.371], ["M9", 319.580, 23.401], ["M9", 319.580, 25.431], ["M9", 319.580, 27.461], ["M9", 319.580, 29.491], ["M9", 319.580, 31.521], ["M9", 319.580, 33.550], ["M9", 319.580, 116.322], ["M9", 319.580, 118.344], ["M9", 319.580, 120.365], ["M9", 319.580, 122.387], ["M9", 319.580, 124.408], ["M9", 319.580, 126.430], ["M9", 319.580, 128.451], ["M9", 319.580, 130.473], ["M9", 319.580, 132.494], ["M9", 319.580, 134.516], ["M9", 283.580, 66.000], ["M9", 283.580, 68.000], ["M9", 283.580, 70.000], ["M9", 283.580, 72.000], ["M9", 283.580, 74.000], ["M9", 283.580, 76.000], ["M9", 283.580, 78.000], ["M9", 283.580, 80.000], ["M9", 283.580, 82.000], ["M9", 283.580, 84.000], ["M9", 277.580, 66.000], ["M9", 277.580, 68.000], ["M9", 277.580, 70.000], ["M9", 277.580, 72.000], ["M9", 277.580, 74.000], ["M9", 277.580, 76.000], ["M9", 277.580, 78.000], ["M9", 277.580, 80.000], ["M9", 277.580, 82.000], ["M9", 277.580, 84.000], ["M9", 271.580, 66.000], ["M9", 271.580, 68.000], ["M9", 271.580, 70.000], ["M9", 271.580, 72.000], ["M9", 271.580, 74.000], ["M9", 271.580, 76.000], ["M9", 271.580, 78.000], ["M9", 271.580, 80.000], ["M9", 271.580, 82.000], ["M9", 271.580, 84.000], ["M9", 265.580, 66.000], ["M9", 265.580, 68.000], ["M9", 265.580, 70.000], ["M9", 265.580, 72.000], ["M9", 265.580, 74.000], ["M9", 265.580, 76.000], ["M9", 265.580, 78.000], ["M9", 265.580, 80.000], ["M9", 265.580, 82.000], ["M9", 265.580, 84.000], ["M9", 229.580, 15.281], ["M9", 229.580, 17.311], ["M9", 229.580, 19.341], ["M9", 229.580, 21.371], ["M9", 229.580, 23.401], ["M9", 229.580, 25.431], ["M9", 229.580, 27.461], ["M9", 229.580, 29.491], ["M9", 229.580, 31.521], ["M9", 229.580, 33.550], ["M9", 229.580, 116.322], ["M9", 229.580, 118.344], ["M9", 229.580, 120.365], ["M9", 229.580, 122.387], ["M9", 229.580, 124.408], ["M9", 229.580, 126.430], ["M9", 229.580, 128.451], ["M9", 229.580, 130.473], ["M9", 229.580, 132.494], ["M9", 229.580, 134.516], ["M9", 223.580, 15.281], ["M9", 223.580, 17.311], ["M9", 223.580, 19.341], ["M9", 223.580, 21.371], ["M9", 223.580, 23.401], ["M9", 223.580, 25.431], ["M9", 223.580, 27.461], ["M9", 223.580, 29.491], ["M9", 223.580, 31.521], ["M9", 223.580, 33.550], ["M9", 223.580, 116.322], ["M9", 223.580, 118.344], ["M9", 223.580, 120.365], ["M9", 223.580, 122.387], ["M9", 223.580, 124.408], ["M9", 223.580, 126.430], ["M9", 223.580, 128.451], ["M9", 223.580, 130.473], ["M9", 223.580, 132.494], ["M9", 223.580, 134.516], ["M9", 217.580, 15.281], ["M9", 217.580, 17.311], ["M9", 217.580, 19.341], ["M9", 217.580, 21.371], ["M9", 217.580, 23.401], ["M9", 217.580, 25.431], ["M9", 217.580, 27.461], ["M9", 217.580, 29.491], ["M9", 217.580, 31.521], ["M9", 217.580, 33.550], ["M9", 217.580, 116.322], ["M9", 217.580, 118.344], ["M9", 217.580, 120.365], ["M9", 217.580, 122.387], ["M9", 217.580, 124.408], ["M9", 217.580, 126.430], ["M9", 217.580, 128.451], ["M9", 217.580, 130.473], ["M9", 217.580, 132.494], ["M9", 217.580, 134.516], ["M9", 181.580, 66.000], ["M9", 181.580, 68.000], ["M9", 181.580, 70.000], ["M9", 181.580, 72.000], ["M9", 181.580, 74.000], ["M9", 181.580, 76.000], ["M9", 181.580, 78.000], ["M9", 181.580, 80.000], ["M9", 181.580, 82.000], ["M9", 181.580, 84.000], ["M9", 175.580, 66.000], ["M9", 175.580, 68.000], ["M9", 175.580, 70.000], ["M9", 175.580, 72.000], ["M9", 175.580, 74.000], ["M9", 175.580, 76.000], ["M9", 175.580, 78.000], ["M9", 175.580, 80.000], ["M9", 175.580, 82.000], ["M9", 175.580, 84.000], ["M9", 169.580, 66.000], ["M9", 169.580, 68.000], ["M9", 169.580, 70.000], ["M9", 169.580, 72.000], ["M9", 169.580, 74.000], ["M9", 169.580, 76.000], ["M9", 169.580, 78.000], ["M9", 169.580, 80.000], ["M9", 169.580, 82.000], ["M9", 169.580, 84.000], ["M9", 133.580, 15.281], ["M9", 133.580, 17.311], ["M9", 133.580, 19.341], ["M9", 133.580, 21.371], ["M9", 133.580, 23.401], ["M9", 133.580, 25.431], ["M9", 133.580, 27.461], ["M9", 133.580, 29.491], ["M9", 133.580, 31.521], ["M9", 133.580, 33.550], ["M9", 133.580, 116.322], ["M9", 133.580, 118.344], ["M9", 133.580, 120.365], ["M9", 133.580, 122.387], ["M9", 133.580, 124.408], ["M9", 133.580, 126.430], ["M9", 133.580, 128.451], ["M9", 133.580, 130.473], ["M9", 133.580, 132.494], ["M9", 133.580, 134.516], ["M9", 127.580, 15.281], ["M9", 127.580, 17.311], ["M9", 127.580, 19.341], ["M9", 127.580, 21.371], ["M9", 127.580, 23.401], ["M9", 127.580, 25.431], ["M9", 127.580, 27.461], ["M9", 127.580, 29.491], ["M9", 127.580, 31.521], ["M9", 127.580, 33.550], ["M9", 127.580, 116.322], ["M9", 127.580, 118.344], ["M9", 127.580, 120.365], ["M9", 127.580, 122.387], ["M9", 127.580, 124.408], ["M9", 127.580, 126.430], ["M9", 127.580, 128.451], ["M9", 127.580, 130.473], ["M9", 127.580, 132.494], ["M9", 127.580, 134.516], ["M9", 121.580, 15.281], ["M9", 121.580, 17.311], ["M9", 121.580, 19.341], ["M9", 121.580, 21.371], ["M9", 121.580, 23.401], ["M9", 121.580, 25.431], ["M9", 121.580, 27.461], ["M9", 121.580, 29.491], ["M9", 121.580, 31.521], ["M9", 121.580, 33.550], ["M9", 121.580, 116.322], ["M9", 121.580, 118.344], ["M9", 121.580, 120.365], ["M9", 121.580, 122.387], ["M9", 121.580, 124.408], ["M9", 121.580, 126.430], ["M9", 121.580, 128.451], ["M9", 121.580, 130.473], ["M9", 121.580, 132.494], ["M9", 121.580, 134.516], ["M9", 115.580, 15.281], ["M9", 115.580, 17.311], ["M9", 115.580, 19.341], ["M9", 115.580, 21.371], ["M9", 115.580, 23.401], ["M9", 115.580, 25.431], ["M9", 115.580, 27.461], ["M9", 115.580, 29.491], ["M9", 115.580, 31.521], ["M9", 115.580, 33.550], ["M9", 115.580, 116.322], ["M9", 115.580, 118.344], ["M9", 115.580, 120.365], ["M9", 115.580, 122.387], ["M9", 115.580, 124.408], ["M9", 115.580, 126.430], ["M9", 115.580, 128.451], ["M9", 115.580, 130.473], ["M9", 115.580, 132.494], ["M9", 115.580, 134.516], ["M9", 79.580, 66.000], ["M9", 79.580, 68.000], ["M9", 79.580, 70.000], ["M9", 79.580, 72.000], ["M9", 79.580, 74.000], ["M9", 79.580, 76.000], ["M9", 79.580, 78.000], ["M9", 79.580, 80.000], ["M9", 79.580, 82.000], ["M9", 79.580, 84.000], ["M9", 73.580, 66.000], ["M9", 73.580, 68.000], ["M9", 73.580, 70.000], ["M9", 73.580, 72.000], ["M9", 73.580, 74.000], ["M9", 73.580, 76.000], ["M9", 73.580, 78.000], ["M9", 73.580, 80.000], ["M9", 73.580, 82.000], ["M9", 73.580, 84.000], ["M9", 67.580, 66.000], ["M9", 67.580, 68.000], ["M9", 67.580, 70.000], ["M9", 67.580, 72.000], ["M9", 67.580, 74.000], ["M9", 67.580, 76.000], ["M9", 67.580, 78.000], ["M9", 67.580, 80.000], ["M9", 67.580, 82.000], ["M9", 67.580, 84.000], ["M9", 31.580, 15.281], ["M9", 31.580, 17.311], ["M9", 31.580, 19.341], ["M9", 31.580, 21.371], ["M9", 31.580, 23.401], ["M9", 31.580, 25.431], ["M9", 31.580, 27.461], ["M9", 31.580, 29.491], ["M9", 31.580, 31.521], ["M9", 31.580, 33.550], ["M9", 31.580, 116.322], ["M9", 31.580, 118.344], ["M9", 31.580, 120.365], ["M9", 31.580, 122.387], ["M9", 31.580, 124.408], ["M9", 31.580, 126.430], ["M9", 31.580, 128.451], ["M9", 31.580, 130.473], ["M9", 31.580, 132.494], ["M9", 31.580, 134.516], ["M9", 25.580, 15.281], ["M9", 25.580, 17.311], ["M9", 25.580, 19.341], ["M9", 25.580, 21.371], ["M9", 25.580, 23.401], ["M9", 25.580, 25.431], ["M9", 25.580, 27.461], ["M9", 25.580, 29.491], ["M9", 25.580, 31.521], ["M9", 25.580, 33.550], ["M9", 25.580, 116.322], ["M9", 25.580, 118.344], ["M9", 25.580, 120.365], ["M9", 25.580, 122.387], ["M9", 25.580, 124.408], ["M9", 25.580, 126.430], ["M9", 25.580, 128.451], ["M9", 25.580, 130.473], ["M9", 25.580, 132.494], ["M9", 25.580, 134.516], ["M9", 19.580, 15.281], ["M9", 19.580, 17.311], ["M9", 19.580, 19.341], ["M9", 19.580, 21.371], ["M9", 19.580, 23.401], ["M9", 19.580, 25.431], ["M9", 19.580, 27.461], ["M9", 19.580, 29.491], ["M9", 19.580, 31.521], ["M9", 19.580, 33.550], ["M9", 19.580, 116.322], ["M9", 19.580, 118.344], ["M9", 19.580, 120.365], ["M9", 19.580, 122.387], ["M9", 19.580, 124.408], ["M9", 19.580, 126.430], ["M9", 19.580, 128.451], ["M9", 19.580, 130.473], ["M9", 19.580, 132.494], ["M9", 19.580, 134.516]]
sources.VSS = [["M9", 784.580, 15.664], ["M9", 784.580, 17.678], ["M9", 784.580, 19.692], ["M9", 784.580, 21.706], ["M9", 784.580, 23.720], ["M9", 784.580, 25.734], ["M9", 784.580, 27.748], ["M9", 784.580, 29.762], ["M9", 784.580, 31.776], ["M9", 784.580, 33.790], ["M9", 784.580, 116.948], ["M9", 784.580, 119.011], ["M9", 784.580, 121.074], ["M9", 784.580, 123.138], ["M9", 784.580, 125.201], ["M9", 784.580, 127.264], ["M9", 784.580, 129.327], ["M9", 784.580, 131.390], ["M9", 784.580, 133.454], ["M9", 778.580, 15.664], ["M9", 778.580, 17.678], ["M9", 778.580, 19.692], ["M9", 778.580, 21.706], ["M9", 778.580, 23.720], ["M9", 778.580, 25.734], ["M9", 778.580, 27.748], ["M9", 778.580, 29.762], ["M9", 778.580, 31.776], ["M9", 778.580, 33.790], ["M9", 778.580, 116.948], ["M9", 778.580, 119.011], ["M9", 778.580, 121.074], ["M9", 778.580, 123.138], ["M9", 778.580, 125.201], ["M9", 778.580, 127.264], ["M9", 778.580, 129.327], ["M9", 778.580, 131.390], ["M9", 778.580, 133.454], ["M9", 772.580, 15.664], ["M9", 772.580, 17.678], ["M9", 772.580, 19.692], ["M9", 772.580, 21.706], ["M9", 772.580, 23.720], ["M9", 772.580, 25.734], ["M9", 772.580, 27.748], ["M9", 772.580, 29.762], ["M9", 772.580, 31.776], ["M9", 772.580, 33.790], ["M9", 772.580, 116.948], ["M9", 772.580, 119.011], ["M9", 772.580, 121.074], ["M9", 772.580, 123.138], ["M9", 772.580, 125.201], ["M9", 772.580, 127.264], ["M9", 772.580, 129.327], ["M9", 772.580, 131.390], ["M9", 772.580, 133.454], ["M9", 766.580, 15.664], ["M9", 766.580, 17.678], ["M9", 766.580, 19.692], ["M9", 766.580, 21.706], ["M9", 766.580, 23.720], ["M9", 766.580, 25.734], ["M9", 766.580, 27.748], ["M9", 766.580, 29.762], ["M9", 766.580, 31.776], ["M9", 766.580, 33.790], ["M9", 766.580, 116.948], ["M9", 766.580, 119.011], ["M9", 766.580, 121.074], ["M9", 766.580, 123.138], ["M9", 766.580, 125.201], ["M9", 766.580, 127.264], ["M9", 766.580, 129.327], ["M9", 766.580, 131.390], ["M9", 766.580, 133.454], ["M9", 730.580, 66.000], ["M9", 730.580, 68.000], ["M9", 730.580, 70.000], ["M9", 730.580, 72.000], ["M9", 730.580, 74.000], ["M9", 730.580, 76.000], ["M9", 730.580, 78.000], ["M9", 730.580, 80.000], ["M9", 730.580, 82.000], ["M9", 730.580, 84.000], ["M9", 724.580, 66.000], ["M9", 724.580, 68.000], ["M9", 724.580, 70.000], ["M9", 724.580, 72.000], ["M9", 724.580, 74.000], ["M9", 724.580, 76.000], ["M9", 724.580, 78.000], ["M9", 724.580, 80.000], ["M9", 724.580, 82.000], ["M9", 724.580, 84.000], ["M9", 718.580, 66.000], ["M9", 718.580, 68.000], ["M9", 718.580, 70.000], ["M9", 718.580, 72.000], ["M9", 718.580, 74.000], ["M9", 718.580, 76.000], ["M9", 718.580, 78.000], ["M9", 718.580, 80.000], ["M9", 718.580, 82.000], ["M9", 718.580, 84.000], ["M9", 682.580, 15.664], ["M9", 682.580, 17.678], ["M9", 682.580, 19.692], ["M9", 682.580, 21.706], ["M9", 682.580, 23.720], ["M9", 682.580, 25.734], ["M9", 682.580, 27.748], ["M9", 682.580, 29.762], ["M9", 682.580, 31.776], ["M9", 682.580, 33.790], ["M9", 682.580, 116.948], ["M9", 682.580, 119.011], ["M9", 682.580, 121.074], ["M9", 682.580, 123.138], ["M9", 682.580, 125.201], ["M9", 682.580, 127.264], ["M9", 682.580, 129.327], ["M9", 682.580, 131.390], ["M9", 682.580, 133.454], ["M9", 676.580, 15.664], ["M9", 676.580, 17.678], ["M9", 676.580, 19.692], ["M9", 676.580, 21.706], ["M9", 676.580, 23.720], ["M9", 676.580, 25.734], ["M9", 676.580, 27.748], ["M9", 676.580, 29.762], ["M9", 676.580, 31.776], ["M9", 676.580, 33.790], ["M9", 676.580, 116.948], ["M9", 676.580, 119.011], ["M9", 676.580, 121.074], ["M9", 676.580, 123.138], ["M9", 676.580, 125.201], ["M9", 676.580, 127.264], ["M9", 676.580, 129.327], ["M9", 676.580, 131.390], ["M9", 676.580, 133.454], ["M9", 670.580, 15.664], ["M9", 670.580, 17.678], ["M9", 670.580, 19.692], ["M9", 670.580, 21.706], ["M9", 670.580, 23.720], ["M9", 670.580, 25.734], ["M9", 670.580, 27.748], ["M9", 670.580, 29.762], ["M9", 670.580, 31.776], ["M9", 670.580, 33.790], ["M9", 670.580, 116.948], ["M9", 670.580, 119.011], ["M9", 670.580, 121.074], ["M9", 670.580, 123.138], ["M9", 670.580, 125.201], ["M9", 670.580, 127.264], ["M9", 670.580, 129.327], ["M9", 670.580, 131.390], ["M9", 670.580, 133.454], ["M9", 634.580, 66.000], ["M9", 634.580, 68.000], ["M9", 634.580, 70.000], ["M9", 634.580, 72.000], ["M9", 634.580, 74.000], ["M9", 634.580, 76.000], ["M9", 634.580, 78.000], ["M9", 634.580, 80.000], ["M9", 634.580, 82.000], ["M9", 634.580, 84.000], ["M9", 628.580, 66.000], ["M9", 628.580, 68.000], ["M9", 628.580, 70.000], ["M9", 628.580, 72.000], ["M9", 628.580, 74.000], ["M9", 628.580, 76.000], ["M9", 628.580, 78.000], ["M9", 628.580, 80.000], ["M9", 628.580, 82.000], ["M9", 628.580, 84.000], ["M9", 622.580, 66.000], ["M9", 622.580, 68.000], ["M9", 622.580, 70.000], ["M9", 622.580, 72.000], ["M9", 622.580, 74.000], ["M9", 622.580, 76.000], ["M9", 622.580, 78.000], ["M9", 622.580, 80.000], ["M9", 622.580, 82.000], ["M9", 622.580, 84.000], ["M9", 616.580, 66.000], ["M9", 616.580, 68.000], ["M9", 616.580, 70.000], ["M9", 616.580, 72.000], ["M9", 616.580, 74.000], ["M9", 616.580, 76.000], ["M9", 616.580, 78.000], ["M9", 616.580, 80.000], ["M9", 616.580, 82.000], ["M9", 616.580, 84.000], ["M9", 580.580, 15.664], ["M9", 580.580, 17.678], ["M9", 580.580, 19.692], ["M9", 580.580, 21.706], ["M9", 580.580, 23.720], ["M9", 580.580, 25.734], ["M9", 580.580, 27.748], ["M9", 580.580, 29.762], ["M9", 580.580, 31.776], ["M9", 580.580, 33.790], ["M9", 580.580, 116.948], ["M9", 580.580, 119.011], ["M9", 580.580, 121.074], ["M9", 580.580, 123.138], ["M9", 580.580, 125.201], ["M9", 580.580, 127.264], ["M9", 580.580, 129.327], ["M9", 580.580, 131.390], ["M9", 580.580, 133.454], ["M9", 574.580, 15.664], ["M9", 574.580, 17.678], ["M9", 574.580, 19.692], ["M9", 574.580, 21.706], ["M9", 574.580, 23.720], ["M9", 574.580, 25.734], ["M9", 574.580, 27.748], ["M9", 574.580, 29.762], ["M9", 574.580, 31.776], ["M9", 574.580, 33.790], ["M9", 574.580, 116.948], ["M9", 574.580, 119.011], ["M9", 574.580, 121.074], ["M9", 574.580, 123.138], ["M9", 574.580, 125.201], ["M9", 574.580, 127.264], ["M9", 574.580, 129.327], ["M9", 574.580, 131.390], ["M9", 574.580, 133.454], ["M9", 568.580, 15.664], ["M9", 568.580, 17.678], ["M9", 568.580, 19.692], ["M9", 568.580, 21.706], ["M9", 568.580, 23.720], ["M9", 568.580, 25.734], ["M9", 568.580, 27.748], ["M9", 568.580, 29.762], ["M9", 568.580, 31.776], ["M9", 568.580, 33.790], ["M9", 568.580, 116.948], ["M9", 568.580, 119.011], ["M9", 568.580, 121.074], ["M9", 568.580, 123.138], ["M9", 568.580, 125.201], ["M9", 568.580, 127.264], ["M9", 568.580, 129.327], ["M9", 568.580, 131.390], ["M9", 568.580, 133.454], ["M9", 532.580, 66.000], ["M9", 532.580, 68.000], ["M9", 532.580, 70.000], ["M9", 532.580, 72.000], ["M9", 532.580, 74.000], ["M9", 532.580, 76.000], ["M9", 532.580, 78.000], ["M9", 532.580, 80.000], ["M9", 532.580, 82.000], ["M9", 532.580, 84.000], ["M9", 526.580, 66.000], ["M9", 526.580, 68.000], ["M9", 526.580, 70.000], ["M9", 526.580, 72.000], ["M9", 526.580, 74.000], ["M9", 526.580, 76.000], ["M9", 526.580, 78.000], ["M9", 526.580, 80.000], ["M9", 526.580, 82.000], ["M9", 526.580, 84.000], ["M9", 520.580, 66.000], ["M9", 520.580, 68.000], ["M9", 520.580, 70.000], ["M9", 520.580, 72.000], ["M9", 520.580, 74.000], ["M9", 520.580, 76.000], ["M9", 520.580, 78.000], ["M9", 520.580, 80.000], ["M9", 520.580, 82.000], ["M9", 520.580, 84.000], ["M9", 484.580, 15.664], ["M9", 484.580, 17.678], ["M9", 484.580, 19.692], ["M9", 484.580, 21.706], ["M9", 484.580, 23.720], ["M9", 484.580, 25.734], ["M9", 484.580, 27.748], ["M9", 484.580, 29.762], ["M9", 484.580, 31.776], ["M9", 484.580, 33.790], ["M9", 484.580, 116.948], ["M9", 484.580, 119.011], ["M9", 484.580, 121.074], ["M9", 484.580, 123.138], ["M9", 484.580, 125.201], ["M9", 484.580, 127.264], ["M9", 484.580, 129.327], ["M9", 484.580, 131.390], ["M9", 484.580, 133.454], ["M9", 478.580, 15.664], ["M9", 478.580, 17.678], ["M9", 478.580, 19.692], ["M9", 478.580, 21.706], ["M9", 478.580, 23.720], ["M9", 478.580, 25.734], ["M9", 478.580, 27.748], ["M9", 478.580, 29.762], ["M9", 478.580, 31.776], ["M9", 478.580, 33.790], ["M9", 478.580, 116.948], ["M9", 478.580, 119.011], ["M9", 478.580, 121.074], ["M9", 478.580, 123.138], ["M9", 478.580, 125.201], ["M9", 478.580, 127.264], ["M9", 478.580, 129.327], ["M9", 478.580, 131.390], ["M9", 478.580, 133.454], ["M9", 472.580, 15.664], ["M9", 472.580, 17.678], ["M9", 472.580, 19.692], ["M9", 472.580, 21.706], ["M9", 472.580, 23.720], ["M9", 472.580, 25.734], ["M9", 472.580, 27.748], ["M9", 472.580, 29.762], ["M9", 472.580, 31.776], ["M9", 472.580, 33.790], ["M9", 472.580, 116.948], ["M9", 472.580, 119.011], ["M9", 472.580, 121.074], ["M9", 472.580, 123.138], ["M9", 472.580, 125.201], ["M9", 472.580, 127.264], ["M9", 472.580, 129.327], ["M9", 472.580, 131.390], ["M9", 472.580, 133.454], ["M9", 466.580, 15.664], ["M9", 466.580, 17.678], ["M9", 466.580, 19.692], ["M9", 466.580, 21.706], ["M9", 466.580, 23.720], ["M9", 466.580, 25.734], ["M9", 466.580, 27.748], ["M9", 466.580, 29.762], ["M9", 466.580, 31.776], ["M9", 466.580, 33.790], ["M9", 466.580, 116.948], ["M9", 466.580, 119.011], ["M9", 466.580, 121.074], ["M9", 466.580, 123.138], ["M9", 466.580, 125.201], ["M9", 466.580, 127.264], ["M9", 466.580, 129.327], ["M9", 466.580, 131.390], ["M9", 466.580, 133.454], ["M9", 430.580, 66.000], ["M9", 430.580, 68.000], ["M9", 430.580, 70.000], ["M9", 430.580, 72.000], ["M9", 430.580, 74.000], ["M9", 430.580, 76.000], ["M9", 430.580, 78.000], ["M9", 430.580, 80.000], ["M9", 430.580, 82.000], ["M9", 430.580, 84.000], ["M9", 424.580, 66.000], ["M9", 424.580, 68.000], ["M9", 424.580, 70.000], ["M9", 424.580, 72.000], ["M9", 424.580, 74.000], ["M9", 424.580, 76.000], ["M9", 424.580, 78.000], ["M9", 424.580, 80.000], ["M9", 424.580, 82.000], ["M9", 424.580, 84.000], ["M9", 418.580, 66.000], ["M9", 418.580, 68.000], ["M9", 418.580, 70.000], ["M9", 418.580, 72.000], ["M9", 418.580, 74.000], ["M9", 418.580, 76.000], ["M9", 418.580, 78.000], ["M9", 418.580, 80.000], ["M9", 418.580, 82.000], ["M9", 418.580, 84.000], ["M9", 382.580, 15.664], ["M9", 382.580, 17.678], ["M9", 382.580, 19.692], ["M9", 382.580, 21.706], ["M9", 382.580, 23.720], ["M9", 382.580, 25.734], ["M9", 382.580, 27.748], ["M9", 382.580, 29.762], ["M9", 382.580, 31.776], ["M9", 382.580, 33.790], ["M9", 382.580, 116.948], ["M9", 382.580, 119.011], ["M9", 382.580, 121.074], ["M9", 382.580, 123.138], ["M9", 382.580, 125.201], ["M9", 382.580, 127.264], ["M9", 382.580, 129.327], ["M9", 382.580, 131.390], ["M9", 382.580, 133.454], ["M9", 376.580, 15.664], ["M9", 376.580, 17.678], ["M9", 376.580, 19.692], ["M9", 376.580, 21.706], ["M9", 376.580, 23.720], ["M9", 376.580, 25.734], ["M9", 376.580, 27.748], ["M9", 376.580, 29.762], ["M9", 376.580, 31.776], ["M9", 376.580, 33.790], ["M9", 376.580, 116.948], ["M9", 376.580, 119.011], ["M9", 376.580, 121.074], ["M9", 376.580, 123.138], ["M9", 376.580, 125.201], ["M9", 376.580, 127.264], ["M9", 376.580, 129.327], ["M9", 376.580, 131.390], ["M9", 376.580, 133.454], ["M9", 370.580, 15.664], ["M9", 370.580, 17.678], ["M9", 370.580, 19.692], ["M9", 370.580, 21.706], ["M9", 370.580, 23.720], ["M9", 370.580, 25.734], ["M9", 370.580, 27.748], ["M9", 370.580, 29.762], ["M9", 370.580, 31.776], ["M9", 370.580, 33.790], ["M9", 370.580, 116.948], ["M9", 370.580, 119.011], ["M9", 370.580, 121.074], ["M9", 370.580, 123.138], ["M9", 370.580, 125.201], ["M9", 370.580, 127.264], ["M9", 370.580, 129.327], ["M9", 370.580, 131.390], ["M9", 370.580, 133.454], ["M9", 334.580, 66.000], ["M9", 334.580, 68.000], ["M9", 334.580, 70.000], ["M9", 334.580, 72.000], ["M9", 334.580, 74.000], ["M9", 334.580, 76.000], ["M9", 334.580, 78.000], ["M9", 334.580, 80.000], ["M9", 334.580, 82.000], ["M9", 334.580, 84.000], ["M9", 328.580, 66.000], ["M9", 328.580, 68.000], ["M9", 328.580, 70.000], ["M9", 328.580, 72.000], ["M9", 328.580, 74.000], ["M9", 328.580, 76.000], ["M9", 328.580, 78.000], ["M9", 328.580, 80.000], ["M9", 328.580, 82.000], ["M9", 328.580, 84.000], ["M9", 322.580, 66.000], ["M9", 322.580, 68.000], ["M9", 322.580, 70.000], ["M9", 322.580, 72.000], ["M9", 322.580, 74.000], ["M9", 322.580, 76.000], ["M9", 322.580, 78.000], ["M9", 322.580, 80.000], ["M9", 322.580, 82.000], ["M9", 322.580, 84.000], ["M9", 316.580, 66.000], ["M9", 316.580, 68.000], ["M9", 316.580, 70.000], ["M9", 316.580, 72.000], ["M9", 316.580, 74.000], ["M9", 316.580, 76.000], ["M9", 316.580, 78.000], ["M9", 316.580, 80.000], ["M9", 316.580, 82.000], ["M9", 316.580, 84.000], ["M9", 280.580, 15.664], ["M9", 280.580, 17.678], ["M9", 280.580, 19.692], ["M9", 280.580, 21.706], ["M9", 280.580, 23.720], ["M9", 280.580, 25.734], ["M9", 280.580, 27.748], ["M9", 280.580, 29.762], ["M9", 280.580, 31.776], ["M9", 280.580, 33.790], ["M9", 280.580, 116.948], ["M9", 280.580, 119.011], ["M9", 280.580, 121.074], ["M9", 280.580, 123.138], ["M9", 280.580, 125.201], ["M9", 280.580, 127.264], ["M9", 280.580, 129.327], ["M9", 280.580, 131.390], ["M9", 280.580, 133.454], ["M9", 274.580, 15.664], ["M9", 274.580, 17.678], ["M9", 274.580, 19.692], ["M9", 274.580, 21.706], ["M9", 274.580, 23.720], ["M9", 274.580, 25.734], ["M9", 274.580, 27.748], ["M9", 274.580, 29.762], ["M9", 274.580, 31.776], ["M9", 274.580, 33.790], ["M9", 274.580, 116.948], ["M9", 274.580, 119.011], ["M9", 274.580, 121.074], ["M9", 274.580, 123.138], ["M9", 274.580, 125.201], ["M9", 274.580, 127.264], ["M9", 274.580, 129.327], ["M9", 274.580, 131.390], ["M9", 274.580, 133.454], ["M9", 268.580, 15.664], ["M9", 268.580, 17.678], ["M9", 268.580, 19.692], ["M9", 268.580, 21.706], ["M9", 268.580, 23.720], ["M9", 268.580, 25.734], ["M9", 268.580, 27.748], ["M9", 268.580, 29.762], ["M9", 268.580, 31.776], ["M9", 268.580, 33.790], ["M9", 268.580, 116.948], ["M9", 268.580, 119.011], ["M9", 268.580, 121.074], ["M9", 268.580, 123.138], ["M9", 268.580, 125.201], ["M9", 268.580, 127.264], ["M9", 268.580, 129.327], ["M9", 268.580, 131.390], ["M9", 268.580, 133.454], ["M9", 232.580, 66.000], ["M9", 232.580, 68.000], ["M9", 232.580, 70.000], ["M9", 232.580, 72.000], ["M9", 232.580, 74.000], ["M9", 232.580, 76.000], ["M9", 232.580, 78.000], ["M9", 232.580, 80.000], ["M9", 232.580, 82.000], ["M9", 232.580, 84.000], ["M9", 226.580, 66.000], ["M9", 226.580, 68.000], ["M9", 226.580, 70.000], ["M9", 226.580, 72.000], ["M9", 226.580, 74.000], ["M9", 226.580, 76.000], ["M9", 226.580, 78.000], ["M9", 226.580, 80.000], ["M9", 226.580, 82.000], ["M9", 226.580, 84.000], ["M9", 220.580, 66.000], ["M9", 220.580, 68.000], ["M9", 220.580, 70.000], ["M9", 220.580, 72.000], ["M9", 220.580, 74.000], ["M9", 220.580, 76.000], ["M9", 220.580, 78.000], ["M9", 220.580, 80.000], ["M9", 220.580, 82.000], ["M9", 220.580, 84.000], ["M9", 184.580, 15.664], ["M9", 184.580, 17.678], ["M9", 184.580, 19.692], ["M9", 184.580, 21.706], ["M9", 184.580, 23.720], ["M9", 184.580, 25.734], ["M9", 184.580, 27.748], ["M9", 184.580, 29.762], ["M9", 184.580, 31.776], ["M9", 184.580, 33.790], ["M9", 184.580, 116.948], ["M9", 184.580, 119.011], ["M9", 184.580, 121.074], ["M9", 184.580, 123.138], ["M9", 184.580, 125.201], ["M9", 184.580, 127.264], ["M9", 184.580, 129.327], ["M9", 184.580, 131.390], ["M9", 184.580, 133.454], ["M9", 178.580, 15.664], ["M9", 178.580, 17.678], ["M9", 178.580, 19.692], ["M9", 178.580, 21.706], ["M9", 178.580, 23.720], ["M9", 178.580, 25.734], ["M9", 178.580, 27.748], ["M9", 178.580, 29.762], ["M9", 178.580, 31.776], ["M9", 178.580, 33.790], ["M9", 178.580, 116.948], ["M9", 178.580, 119.011], ["M9", 178.580, 121.074], ["M9", 178.580, 123.138], ["M9", 178.580, 125.201], ["M9", 178.580, 127.264], ["M9", 178.580, 129.327], ["M9", 178.580, 131.390], ["M9", 178.580, 133.454], ["M9", 172.580, 15.664], ["M9", 172.580, 17.678], ["M9", 172.580, 19.692], ["M9", 172.580, 21.706], ["M9", 172.580, 23.720], ["M9", 172.580, 25.734], ["M9", 172.580, 27.748], ["M9", 172.580, 29.762], ["M9", 172.580, 31.776], ["M9", 172.580, 33.790], ["M9", 172.580, 116.948], ["M9", 172.580, 119.011], ["M9", 172.580, 121.074], ["M9", 172.580, 123.138], ["M9", 172.580, 125.201], ["M9", 172.580, 127.264], ["M9", 172.580, 129.327], ["M9", 172.580, 131.390], ["M9", 172.580, 133.454], ["M9", 166.580, 15.664], ["M9", 166.580, 17.678], ["M9", 166.580, 19.692], ["M9", 166.580, 21.706], ["M9", 166.580, 23.720], ["M9", 166.580, 25.734], ["M9", 166.580, 27.748], ["M9", 166.580, 29.762], ["M9", 166.580, 31.776], ["M9", 166.580, 33.790], ["M9", 166.580, 116.948], ["M9", 166.580, 119.011], ["M9", 166.580, 121.074], ["M9", 166.580, 123.138], ["M9", 166.580, 125.201], ["M9", 166.580, 127.264], ["M9", 166.580, 129.327], ["M9", 166.580, 131.390], ["M9", 166.580, 133.454], ["M9", 130.580, 66.000], ["M9", 130.580, 68.000], ["M9", 130.580, 70.000], ["M9", 130.580, 72.000], ["M9", 130.580, 74.000], ["M9", 130.580, 76.000], ["M9", 130.580, 78.000], ["M9", 130.580, 80.000], ["M9", 130.580, 82.000], ["M9", 130.580, 84.000], ["M9", 124.580, 66.000], ["M9", 124.580, 68.000], ["M9", 124.580, 70.000], ["M9", 124.580, 72.000], ["M9", 124.580, 74.000], ["M9", 124.580, 76.000], ["M9", 124.580, 78.000], ["M9", 124.580, 80.000], ["M9", 124.580, 82.000], ["M9", 124.580, 84.000], ["M9", 118.580, 66.000], ["M9", 118.580, 68.000], ["M9", 118.580, 70.000], ["M9", 118.580, 72.000], ["M9", 118.580, 74.000], ["M9", 118.580, 76.000], ["M9", 118.580, 78.000], ["M9", 118.580, 80.000], ["M9", 118.580, 82.000], ["M9", 118.580, 84.000], ["M9", 82.580, 15.664], ["M9", 82.580, 17.678], ["M9", 82.580, 19.692], ["M9", 82.580, 21.706], ["M9", 82.580, 23.720], ["M9", 82.580, 25.734], ["M9", 82.580, 27.748], ["M9", 82.580, 29.762], ["M9", 82.580, 31.776], ["M9", 82.580, 33.790], ["M9", 82.580, 116.948], ["M9", 82.580, 119.011], ["M9", 82.580, 121.074], ["M9", 82.580, 123.138], ["M9", 82.580, 125.201], ["M9", 82.580, 127.264], ["M9", 82.580, 129.327], ["M9", 82.580, 131.390], ["M9", 82.580, 133.454], ["M9", 76.580, 15.664], ["M9", 76.580, 17.678], ["M9", 76.580, 19.692], ["M9", 76.580, 21.706], ["M9", 76.580, 23.720], ["M9", 76.580, 25.734], ["M9", 76.580, 27.748], ["M9", 76.580, 29.762], ["M9", 76.580, 31.776], ["M9", 76.580, 33.790], ["M9", 76.580, 116.948], ["M9", 76.580, 119.011], ["M9", 76.580, 121.074], ["M9", 76.580, 123.138], ["M9", 76.580, 125.201], ["M9", 76.580, 127.264], ["M9", 76.580, 129.327], ["M9", 76.580, 131.390], ["M9", 76.580, 133.454], ["M9", 70.580, 15.664], ["M9", 70.580, 17.678], ["M9", 70.580, 19.692], ["M9", 70.580, 21.706], ["M9", 70.580, 23.720], ["M9", 70.580, 25.734], ["M9", 70.580, 27.748], ["M9", 70.580, 29.762], ["M9", 70.580, 31.776], ["M9", 70.580, 33.790], ["M9", 70.580, 116.948], ["M9", 70.580, 119.011], ["M9", 70.580, 121.074], ["M9", 70.580, 123.138], ["M9", 70.580, 125.201], ["M9", 70.580, 127.264], ["M9", 70.580, 129.327], ["M9", 70.580, 131.390], ["M9", 70.580, 133.454], ["M9", 34.580, 66.000], ["M9", 34.580, 68.000], ["M9", 34.580, 70.000], ["M9", 34.580, 72.000], ["M9", 34.580, 74.000], ["M9", 34.580, 76.000], ["M9", 34.580, 78.000], ["M9", 34.580, 80.000], ["M9", 34.580, 82.000], ["M9", 34.580, 84.000], ["M9", 28.580, 66.000], ["M9", 28.580, 68.000], ["M9", 28.580, 70.000], ["M9", 28.580, 72.000], ["M9", 28.580, 74.000], ["M9", 28.580, 76.000], ["M9", 28.580, 78.000], ["M9", 28.580, 80.000], ["M9", 28.580, 82.000], ["M9", 28.580, 84.000], ["M9", 22.580, 66.000], ["M9", 22.580, 68.000], ["M9", 22.580, 70.000], ["M9", 22.580, 72.000], ["M9", 22.580, 74.000], ["M9", 22.580, 76.000], ["M9", 22.580, 78.000], ["M9", 22.580, 80.000], ["M9", 22.580, 82.000], ["M9", 22.580, 84.000], ["M9", 16.580, 66.000], ["M9", 16.580, 68.000], ["M9", 16.580, 70.000], ["M9", 16.580, 72.000], ["M9", 16.580, 74.000], ["M9", 16.580, 76.000], ["M9", 16.580, 78.000], ["M9", 16.580, 80.000], ["M9", 16.580, 82.000], ["M9", 16.580, 84.000]]
