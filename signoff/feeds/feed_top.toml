# Written by flow/top_feeds.py from the routed top: points on the M9 bump landing squares.
[power]
sources.VDD = [["M9", 781.580, 65.000], ["M9", 781.580, 67.000], ["M9", 781.580, 69.000], ["M9", 781.580, 71.000], ["M9", 781.580, 73.000], ["M9", 781.580, 75.000], ["M9", 781.580, 77.000], ["M9", 781.580, 79.000], ["M9", 781.580, 81.000], ["M9", 781.580, 83.000], ["M9", 781.580, 85.000], ["M9", 776.380, 65.000], ["M9", 776.380, 67.000], ["M9", 776.380, 69.000], ["M9", 776.380, 71.000], ["M9", 776.380, 73.000], ["M9", 776.380, 75.000], ["M9", 776.380, 77.000], ["M9", 776.380, 79.000], ["M9", 776.380, 81.000], ["M9", 776.380, 83.000], ["M9", 776.380, 85.000], ["M9", 771.180, 65.000], ["M9", 771.180, 67.000], ["M9", 771.180, 69.000], ["M9", 771.180, 71.000], ["M9", 771.180, 73.000], ["M9", 771.180, 75.000], ["M9", 771.180, 77.000], ["M9", 771.180, 79.000], ["M9", 771.180, 81.000], ["M9", 771.180, 83.000], ["M9", 771.180, 85.000], ["M9", 765.980, 65.000], ["M9", 765.980, 67.000], ["M9", 765.980, 69.000], ["M9", 765.980, 71.000], ["M9", 765.980, 73.000], ["M9", 765.980, 75.000], ["M9", 765.980, 77.000], ["M9", 765.980, 79.000], ["M9", 765.980, 81.000], ["M9", 765.980, 83.000], ["M9", 765.980, 85.000], ["M9", 729.580, 15.000], ["M9", 729.580, 17.000], ["M9", 729.580, 19.000], ["M9", 729.580, 21.000], ["M9", 729.580, 23.000], ["M9", 729.580, 25.000], ["M9", 729.580, 27.000], ["M9", 729.580, 29.000], ["M9", 729.580, 31.000], ["M9", 729.580, 33.000], ["M9", 729.580, 35.000], ["M9", 729.580, 115.000], ["M9", 729.580, 117.000], ["M9", 729.580, 119.000], ["M9", 729.580, 121.000], ["M9", 729.580, 123.000], ["M9", 729.580, 125.000], ["M9", 729.580, 127.000], ["M9", 729.580, 129.000], ["M9", 729.580, 131.000], ["M9", 729.580, 133.000], ["M9", 729.580, 135.000], ["M9", 724.380, 15.000], ["M9", 724.380, 17.000], ["M9", 724.380, 19.000], ["M9", 724.380, 21.000], ["M9", 724.380, 23.000], ["M9", 724.380, 25.000], ["M9", 724.380, 27.000], ["M9", 724.380, 29.000], ["M9", 724.380, 31.000], ["M9", 724.380, 33.000], ["M9", 724.380, 35.000], ["M9", 724.380, 115.000], ["M9", 724.380, 117.000], ["M9", 724.380, 119.000], ["M9", 724.380, 121.000], ["M9", 724.380, 123.000], ["M9", 724.380, 125.000], ["M9", 724.380, 127.000], ["M9", 724.380, 129.000], ["M9", 724.380, 131.000], ["M9", 724.380, 133.000], ["M9", 724.380, 135.000], ["M9", 719.180, 15.000], ["M9", 719.180, 17.000], ["M9", 719.180, 19.000], ["M9", 719.180, 21.000], ["M9", 719.180, 23.000], ["M9", 719.180, 25.000], ["M9", 719.180, 27.000], ["M9", 719.180, 29.000], ["M9", 719.180, 31.000], ["M9", 719.180, 33.000], ["M9", 719.180, 35.000], ["M9", 719.180, 115.000], ["M9", 719.180, 117.000], ["M9", 719.180, 119.000], ["M9", 719.180, 121.000], ["M9", 719.180, 123.000], ["M9", 719.180, 125.000], ["M9", 719.180, 127.000], ["M9", 719.180, 129.000], ["M9", 719.180, 131.000], ["M9", 719.180, 133.000], ["M9", 719.180, 135.000], ["M9", 682.780, 65.000], ["M9", 682.780, 67.000], ["M9", 682.780, 69.000], ["M9", 682.780, 71.000], ["M9", 682.780, 73.000], ["M9", 682.780, 75.000], ["M9", 682.780, 77.000], ["M9", 682.780, 79.000], ["M9", 682.780, 81.000], ["M9", 682.780, 83.000], ["M9", 682.780, 85.000], ["M9", 677.580, 65.000], ["M9", 677.580, 67.000], ["M9", 677.580, 69.000], ["M9", 677.580, 71.000], ["M9", 677.580, 73.000], ["M9", 677.580, 75.000], ["M9", 677.580, 77.000], ["M9", 677.580, 79.000], ["M9", 677.580, 81.000], ["M9", 677.580, 83.000], ["M9", 677.580, 85.000], ["M9", 672.380, 65.000], ["M9", 672.380, 67.000], ["M9", 672.380, 69.000], ["M9", 672.380, 71.000], ["M9", 672.380, 73.000], ["M9", 672.380, 75.000], ["M9", 672.380, 77.000], ["M9", 672.380, 79.000], ["M9", 672.380, 81.000], ["M9", 672.380, 83.000], ["M9", 672.380, 85.000], ["M9", 667.180, 65.000], ["M9", 667.180, 67.000], ["M9", 667.180, 69.000], ["M9", 667.180, 71.000], ["M9", 667.180, 73.000], ["M9", 667.180, 75.000], ["M9", 667.180, 77.000], ["M9", 667.180, 79.000], ["M9", 667.180, 81.000], ["M9", 667.180, 83.000], ["M9", 667.180, 85.000], ["M9", 630.780, 15.000], ["M9", 630.780, 17.000], ["M9", 630.780, 19.000], ["M9", 630.780, 21.000], ["M9", 630.780, 23.000], ["M9", 630.780, 25.000], ["M9", 630.780, 27.000], ["M9", 630.780, 29.000], ["M9", 630.780, 31.000], ["M9", 630.780, 33.000], ["M9", 630.780, 35.000], ["M9", 630.780, 115.000], ["M9", 630.780, 117.000], ["M9", 630.780, 119.000], ["M9", 630.780, 121.000], ["M9", 630.780, 123.000], ["M9", 630.780, 125.000], ["M9", 630.780, 127.000], ["M9", 630.780, 129.000], ["M9", 630.780, 131.000], ["M9", 630.780, 133.000], ["M9", 630.780, 135.000], ["M9", 625.580, 15.000], ["M9", 625.580, 17.000], ["M9", 625.580, 19.000], ["M9", 625.580, 21.000], ["M9", 625.580, 23.000], ["M9", 625.580, 25.000], ["M9", 625.580, 27.000], ["M9", 625.580, 29.000], ["M9", 625.580, 31.000], ["M9", 625.580, 33.000], ["M9", 625.580, 35.000], ["M9", 625.580, 115.000], ["M9", 625.580, 117.000], ["M9", 625.580, 119.000], ["M9", 625.580, 121.000], ["M9", 625.580, 123.000], ["M9", 625.580, 125.000], ["M9", 625.580, 127.000], ["M9", 625.580, 129.000], ["M9", 625.580, 131.000], ["M9", 625.580, 133.000], ["M9", 625.580, 135.000], ["M9", 620.380, 15.000], ["M9", 620.380, 17.000], ["M9", 620.380, 19.000], ["M9", 620.380, 21.000], ["M9", 620.380, 23.000], ["M9", 620.380, 25.000], ["M9", 620.380, 27.000], ["M9", 620.380, 29.000], ["M9", 620.380, 31.000], ["M9", 620.380, 33.000], ["M9", 620.380, 35.000], ["M9", 620.380, 115.000], ["M9", 620.380, 117.000], ["M9", 620.380, 119.000], ["M9", 620.380, 121.000], ["M9", 620.380, 123.000], ["M9", 620.380, 125.000], ["M9", 620.380, 127.000], ["M9", 620.380, 129.000], ["M9", 620.380, 131.000], ["M9", 620.380, 133.000], ["M9", 620.380, 135.000], ["M9", 583.980, 65.000], ["M9", 583.980, 67.000], ["M9", 583.980, 69.000], ["M9", 583.980, 71.000], ["M9", 583.980, 73.000], ["M9", 583.980, 75.000], ["M9", 583.980, 77.000], ["M9", 583.980, 79.000], ["M9", 583.980, 81.000], ["M9", 583.980, 83.000], ["M9", 583.980, 85.000], ["M9", 578.780, 65.000], ["M9", 578.780, 67.000], ["M9", 578.780, 69.000], ["M9", 578.780, 71.000], ["M9", 578.780, 73.000], ["M9", 578.780, 75.000], ["M9", 578.780, 77.000], ["M9", 578.780, 79.000], ["M9", 578.780, 81.000], ["M9", 578.780, 83.000], ["M9", 578.780, 85.000], ["M9", 573.580, 65.000], ["M9", 573.580, 67.000], ["M9", 573.580, 69.000], ["M9", 573.580, 71.000], ["M9", 573.580, 73.000], ["M9", 573.580, 75.000], ["M9", 573.580, 77.000], ["M9", 573.580, 79.000], ["M9", 573.580, 81.000], ["M9", 573.580, 83.000], ["M9", 573.580, 85.000], ["M9", 568.380, 65.000], ["M9", 568.380, 67.000], ["M9", 568.380, 69.000], ["M9", 568.380, 71.000], ["M9", 568.380, 73.000], ["M9", 568.380, 75.000], ["M9", 568.380, 77.000], ["M9", 568.380, 79.000], ["M9", 568.380, 81.000], ["M9", 568.380, 83.000], ["M9", 568.380, 85.000], ["M9", 531.980, 15.000], ["M9", 531.980, 17.000], ["M9", 531.980, 19.000], ["M9", 531.980, 21.000], ["M9", 531.980, 23.000], ["M9", 531.980, 25.000], ["M9", 531.980, 27.000], ["M9", 531.980, 29.000], ["M9", 531.980, 31.000], ["M9", 531.980, 33.000], ["M9", 531.980, 35.000], ["M9", 531.980, 115.000], ["M9", 531.980, 117.000], ["M9", 531.980, 119.000], ["M9", 531.980, 121.000], ["M9", 531.980, 123.000], ["M9", 531.980, 125.000], ["M9", 531.980, 127.000], ["M9", 531.980, 129.000], ["M9", 531.980, 131.000], ["M9", 531.980, 133.000], ["M9", 531.980, 135.000], ["M9", 526.780, 15.000], ["M9", 526.780, 17.000], ["M9", 526.780, 19.000], ["M9", 526.780, 21.000], ["M9", 526.780, 23.000], ["M9", 526.780, 25.000], ["M9", 526.780, 27.000], ["M9", 526.780, 29.000], ["M9", 526.780, 31.000], ["M9", 526.780, 33.000], ["M9", 526.780, 35.000], ["M9", 526.780, 115.000], ["M9", 526.780, 117.000], ["M9", 526.780, 119.000], ["M9", 526.780, 121.000], ["M9", 526.780, 123.000], ["M9", 526.780, 125.000], ["M9", 526.780, 127.000], ["M9", 526.780, 129.000], ["M9", 526.780, 131.000], ["M9", 526.780, 133.000], ["M9", 526.780, 135.000], ["M9", 521.580, 15.000], ["M9", 521.580, 17.000], ["M9", 521.580, 19.000], ["M9", 521.580, 21.000], ["M9", 521.580, 23.000], ["M9", 521.580, 25.000], ["M9", 521.580, 27.000], ["M9", 521.580, 29.000], ["M9", 521.580, 31.000], ["M9", 521.580, 33.000], ["M9", 521.580, 35.000], ["M9", 521.580, 115.000], ["M9", 521.580, 117.000], ["M9", 521.580, 119.000], ["M9", 521.580, 121.000], ["M9", 521.580, 123.000], ["M9", 521.580, 125.000], ["M9", 521.580, 127.000], ["M9", 521.580, 129.000], ["M9", 521.580, 131.000], ["M9", 521.580, 133.000], ["M9", 521.580, 135.000], ["M9", 516.380, 15.000], ["M9", 516.380, 17.000], ["M9", 516.380, 19.000], ["M9", 516.380, 21.000], ["M9", 516.380, 23.000], ["M9", 516.380, 25.000], ["M9", 516.380, 27.000], ["M9", 516.380, 29.000], ["M9", 516.380, 31.000], ["M9", 516.380, 33.000], ["M9", 516.380, 35.000], ["M9", 516.380, 115.000], ["M9", 516.380, 117.000], ["M9", 516.380, 119.000], ["M9", 516.380, 121.000], ["M9", 516.380, 123.000], ["M9", 516.380, 125.000], ["M9", 516.380, 127.000], ["M9", 516.380, 129.000], ["M9", 516.380, 131.000], ["M9", 516.380, 133.000], ["M9", 516.380, 135.000], ["M9", 479.980, 65.000], ["M9", 479.980, 67.000], ["M9", 479.980, 69.000], ["M9", 479.980, 71.000], ["M9", 479.980, 73.000], ["M9", 479.980, 75.000], ["M9", 479.980, 77.000], ["M9", 479.980, 79.000], ["M9", 479.980, 81.000], ["M9", 479.980, 83.000], ["M9", 479.980, 85.000], ["M9", 474.780, 65.000], ["M9", 474.780, 67.000], ["M9", 474.780, 69.000], ["M9", 474.780, 71.000], ["M9", 474.780, 73.000], ["M9", 474.780, 75.000], ["M9", 474.780, 77.000], ["M9", 474.780, 79.000], ["M9", 474.780, 81.000], ["M9", 474.780, 83.000], ["M9", 474.780, 85.000], ["M9", 469.580, 65.000], ["M9", 469.580, 67.000], ["M9", 469.580, 69.000], ["M9", 469.580, 71.000], ["M9", 469.580, 73.000], ["M9", 469.580, 75.000], ["M9", 469.580, 77.000], ["M9", 469.580, 79.000], ["M9", 469.580, 81.000], ["M9", 469.580, 83.000], ["M9", 469.580, 85.000], ["M9", 433.180, 15.000], ["M9", 433.180, 17.000], ["M9", 433.180, 19.000], ["M9", 433.180, 21.000], ["M9", 433.180, 23.000], ["M9", 433.180, 25.000], ["M9", 433.180, 27.000], ["M9", 433.180, 29.000], ["M9", 433.180, 31.000], ["M9", 433.180, 33.000], ["M9", 433.180, 35.000], ["M9", 433.180, 115.000], ["M9", 433.180, 117.000], ["M9", 433.180, 119.000], ["M9", 433.180, 121.000], ["M9", 433.180, 123.000], ["M9", 433.180, 125.000], ["M9", 433.180, 127.000], ["M9", 433.180, 129.000], ["M9", 433.180, 131.000], ["M9", 433.180, 133.000], ["M9", 433.180, 135.000], ["M9", 427.980, 15.000], ["M9", 427.980, 17.000], ["M9", 427.980, 19.000], ["M9", 427.980, 21.000], ["M9", 427.980, 23.000], ["M9", 427.980, 25.000], ["M9", 427.980, 27.000], ["M9", 427.980, 29.000], ["M9", 427.980, 31.000], ["M9", 427.980, 33.000], ["M9", 427.980, 35.000], ["M9", 427.980, 115.000], ["M9", 427.980, 117.000], ["M9", 427.980, 119.000], ["M9", 427.980, 121.000], ["M9", 427.980, 123.000], ["M9", 427.980, 125.000], ["M9", 427.980, 127.000], ["M9", 427.980, 129.000], ["M9", 427.980, 131.000], ["M9", 427.980, 133.000], ["M9", 427.980, 135.000], ["M9", 422.780, 15.000], ["M9", 422.780, 17.000], ["M9", 422.780, 19.000], ["M9", 422.780, 21.000], ["M9", 422.780, 23.000], ["M9", 422.780, 25.000], ["M9", 422.780, 27.000], ["M9", 422.780, 29.000], ["M9", 422.780, 31.000], ["M9", 422.780, 33.000], ["M9", 422.780, 35.000], ["M9", 422.780, 115.000], ["M9", 422.780, 117.000], ["M9", 422.780, 119.000], ["M9", 422.780, 121.000], ["M9", 422.780, 123.000], ["M9", 422.780, 125.000], ["M9", 422.780, 127.000], ["M9", 422.780, 129.000], ["M9", 422.780, 131.000], ["M9", 422.780, 133.000], ["M9", 422.780, 135.000], ["M9", 417.580, 15.000], ["M9", 417.580, 17.000], ["M9", 417.580, 19.000], ["M9", 417.580, 21.000], ["M9", 417.580, 23.000], ["M9", 417.580, 25.000], ["M9", 417.580, 27.000], ["M9", 417.580, 29.000], ["M9", 417.580, 31.000], ["M9", 417.580, 33.000], ["M9", 417.580, 35.000], ["M9", 417.580, 115.000], ["M9", 417.580, 117.000], ["M9", 417.580, 119.000], ["M9", 417.580, 121.000], ["M9", 417.580, 123.000], ["M9", 417.580, 125.000], ["M9", 417.580, 127.000], ["M9", 417.580, 129.000], ["M9", 417.580, 131.000], ["M9", 417.580, 133.000], ["M9", 417.580, 135.000], ["M9", 381.180, 65.000], ["M9", 381.180, 67.000], ["M9", 381.180, 69.000], ["M9", 381.180, 71.000], ["M9", 381.180, 73.000], ["M9", 381.180, 75.000], ["M9", 381.180, 77.000], ["M9", 381.180, 79.000], ["M9", 381.180, 81.000], ["M9", 381.180, 83.000], ["M9", 381.180, 85.000], ["M9", 375.980, 65.000], ["M9", 375.980, 67.000], ["M9", 375.980, 69.000], ["M9", 375.980, 71.000], ["M9", 375.980, 73.000], ["M9", 375.980, 75.000], ["M9", 375.980, 77.000], ["M9", 375.980, 79.000], ["M9", 375.980, 81.000], ["M9", 375.980, 83.000], ["M9", 375.980, 85.000], ["M9", 370.780, 65.000], ["M9", 370.780, 67.000], ["M9", 370.780, 69.000], ["M9", 370.780, 71.000], ["M9", 370.780, 73.000], ["M9", 370.780, 75.000], ["M9", 370.780, 77.000], ["M9", 370.780, 79.000], ["M9", 370.780, 81.000], ["M9", 370.780, 83.000], ["M9", 370.780, 85.000], ["M9", 329.180, 15.000], ["M9", 329.180, 17.000], ["M9", 329.180, 19.000], ["M9", 329.180, 21.000], ["M9", 329.180, 23.000], ["M9", 329.180, 25.000], ["M9", 329.180, 27.000], ["M9", 329.180, 29.000], ["M9", 329.180, 31.000], ["M9", 329.180, 33.000], ["M9", 329.180, 35.000], ["M9", 329.180, 115.000], ["M9", 329.180, 117.000], ["M9", 329.180, 119.000], ["M9", 329.180, 121.000], ["M9", 329.180, 123.000], ["M9", 329.180, 125.000], ["M9", 329.180, 127.000], ["M9", 329.180, 129.000], ["M9", 329.180, 131.000], ["M9", 329.180, 133.000], ["M9", 329.180, 135.000], ["M9", 323.980, 15.000], ["M9", 323.980, 17.000], ["M9", 323.980, 19.000], ["M9", 323.980, 21.000], ["M9", 323.980, 23.000], ["M9", 323.980, 25.000], ["M9", 323.980, 27.000], ["M9", 323.980, 29.000], ["M9", 323.980, 31.000], ["M9", 323.980, 33.000], ["M9", 323.980, 35.000], ["M9", 323.980, 115.000], ["M9", 323.980, 117.000], ["M9", 323.980, 119.000], ["M9", 323.980, 121.000], ["M9", 323.980, 123.000], ["M9", 323.980, 125.000], ["M9", 323.980, 127.000], ["M9", 323.980, 129.000], ["M9", 323.980, 131.000], ["M9", 323.980, 133.000], ["M9", 323.980, 135.000], ["M9", 318.780, 15.000], ["M9", 318.780, 17.000], ["M9", 318.780, 19.000], ["M9", 318.780, 21.000], ["M9", 318.780, 23.000], ["M9", 318.780, 25.000], ["M9", 318.780, 27.000], ["M9", 318.780, 29.000], ["M9", 318.780, 31.000], ["M9", 318.780, 33.000], ["M9", 318.780, 35.000], ["M9", 318.780, 115.000], ["M9", 318.780, 117.000], ["M9", 318.780, 119.000], ["M9", 318.780, 121.000], ["M9", 318.780, 123.000], ["M9", 318.780, 125.000], ["M9", 318.780, 127.000], ["M9", 318.780, 129.000], ["M9", 318.780, 131.000], ["M9", 318.780, 133.000], ["M9", 318.780, 135.000], ["M9", 282.380, 65.000], ["M9", 282.380, 67.000], ["M9", 282.380, 69.000], ["M9", 282.380, 71.000], ["M9", 282.380, 73.000], ["M9", 282.380, 75.000], ["M9", 282.380, 77.000], ["M9", 282.380, 79.000], ["M9", 282.380, 81.000], ["M9", 282.380, 83.000], ["M9", 282.380, 85.000], ["M9", 277.180, 65.000], ["M9", 277.180, 67.000], ["M9", 277.180, 69.000], ["M9", 277.180, 71.000], ["M9", 277.180, 73.000], ["M9", 277.180, 75.000], ["M9", 277.180, 77.000], ["M9", 277.180, 79.000], ["M9", 277.180, 81.000], ["M9", 277.180, 83.000], ["M9", 277.180, 85.000], ["M9", 271.980, 65.000], ["M9", 271.980, 67.000], ["M9", 271.980, 69.000], ["M9", 271.980, 71.000], ["M9", 271.980, 73.000], ["M9", 271.980, 75.000], ["M9", 271.980, 77.000], ["M9", 271.980, 79.000], ["M9", 271.980, 81.000], ["M9", 271.980, 83.000], ["M9", 271.980, 85.000], ["M9", 266.780, 65.000], ["M9", 266.780, 67.000], ["M9", 266.780, 69.000], ["M9", 266.780, 71.000], ["M9", 266.780, 73.000], ["M9", 266.780, 75.000], ["M9", 266.780, 77.000], ["M9", 266.780, 79.000], ["M9", 266.780, 81.000], ["M9", 266.780, 83.000], ["M9", 266.780, 85.000], ["M9", 230.380, 15.000], ["M9", 230.380, 17.000], ["M9", 230.380, 19.000], ["M9", 230.380, 21.000], ["M9", 230.380, 23.000], ["M9", 230.380, 25.000], ["M9", 230.380, 27.000], ["M9", 230.380, 29.000], ["M9", 230.380, 31.000], ["M9", 230.380, 33.000], ["M9", 230.380, 35.000], ["M9", 230.380, 115.000], ["M9", 230.380, 117.000], ["M9", 230.380, 119.000], ["M9", 230.380, 121.000], ["M9", 230.380, 123.000], ["M9", 230.380, 125.000], ["M9", 230.380, 127.000], ["M9", 230.380, 129.000], ["M9", 230.380, 131.000], ["M9", 230.380, 133.000], ["M9", 230.380, 135.000], ["M9", 225.180, 15.000], ["M9", 225.180, 17.000], ["M9", 225.180, 19.000], ["M9", 225.180, 21.000], ["M9", 225.180, 23.000], ["M9", 225.180, 25.000], ["M9", 225.180, 27.000], ["M9", 225.180, 29.000], ["M9", 225.180, 31.000], ["M9", 225.180, 33.000], ["M9", 225.180, 35.000], ["M9", 225.180, 115.000], ["M9", 225.180, 117.000], ["M9", 225.180, 119.000], ["M9", 225.180, 121.000], ["M9", 225.180, 123.000], ["M9", 225.180, 125.000], ["M9", 225.180, 127.000], ["M9", 225.180, 129.000], ["M9", 225.180, 131.000], ["M9", 225.180, 133.000], ["M9", 225.180, 135.000], ["M9", 219.980, 15.000], ["M9", 219.980, 17.000], ["M9", 219.980, 19.000], ["M9", 219.980, 21.000], ["M9", 219.980, 23.000], ["M9", 219.980, 25.000], ["M9", 219.980, 27.000], ["M9", 219.980, 29.000], ["M9", 219.980, 31.000], ["M9", 219.980, 33.000], ["M9", 219.980, 35.000], ["M9", 219.980, 115.000], ["M9", 219.980, 117.000], ["M9", 219.980, 119.000], ["M9", 219.980, 121.000], ["M9", 219.980, 123.000], ["M9", 219.980, 125.000], ["M9", 219.980, 127.000], ["M9", 219.980, 129.000], ["M9", 219.980, 131.000], ["M9", 219.980, 133.000], ["M9", 219.980, 135.000], ["M9", 183.580, 65.000], ["M9", 183.580, 67.000], ["M9", 183.580, 69.000], ["M9", 183.580, 71.000], ["M9", 183.580, 73.000], ["M9", 183.580, 75.000], ["M9", 183.580, 77.000], ["M9", 183.580, 79.000], ["M9", 183.580, 81.000], ["M9", 183.580, 83.000], ["M9", 183.580, 85.000], ["M9", 178.380, 65.000], ["M9", 178.380, 67.000], ["M9", 178.380, 69.000], ["M9", 178.380, 71.000], ["M9", 178.380, 73.000], ["M9", 178.380, 75.000], ["M9", 178.380, 77.000], ["M9", 178.380, 79.000], ["M9", 178.380, 81.000], ["M9", 178.380, 83.000], ["M9", 178.380, 85.000], ["M9", 173.180, 65.000], ["M9", 173.180, 67.000], ["M9", 173.180, 69.000], ["M9", 173.180, 71.000], ["M9", 173.180, 73.000], ["M9", 173.180, 75.000], ["M9", 173.180, 77.000], ["M9", 173.180, 79.000], ["M9", 173.180, 81.000], ["M9", 173.180, 83.000], ["M9", 173.180, 85.000], ["M9", 167.980, 65.000], ["M9", 167.980, 67.000], ["M9", 167.980, 69.000], ["M9", 167.980, 71.000], ["M9", 167.980, 73.000], ["M9", 167.980, 75.000], ["M9", 167.980, 77.000], ["M9", 167.980, 79.000], ["M9", 167.980, 81.000], ["M9", 167.980, 83.000], ["M9", 167.980, 85.000], ["M9", 131.580, 15.000], ["M9", 131.580, 17.000], ["M9", 131.580, 19.000], ["M9", 131.580, 21.000], ["M9", 131.580, 23.000], ["M9", 131.580, 25.000], ["M9", 131.580, 27.000], ["M9", 131.580, 29.000], ["M9", 131.580, 31.000], ["M9", 131.580, 33.000], ["M9", 131.580, 35.000], ["M9", 131.580, 115.000], ["M9", 131.580, 117.000], ["M9", 131.580, 119.000], ["M9", 131.580, 121.000], ["M9", 131.580, 123.000], ["M9", 131.580, 125.000], ["M9", 131.580, 127.000], ["M9", 131.580, 129.000], ["M9", 131.580, 131.000], ["M9", 131.580, 133.000], ["M9", 131.580, 135.000], ["M9", 126.380, 15.000], ["M9", 126.380, 17.000], ["M9", 126.380, 19.000], ["M9", 126.380, 21.000], ["M9", 126.380, 23.000], ["M9", 126.380, 25.000], ["M9", 126.380, 27.000], ["M9", 126.380, 29.000], ["M9", 126.380, 31.000], ["M9", 126.380, 33.000], ["M9", 126.380, 35.000], ["M9", 126.380, 115.000], ["M9", 126.380, 117.000], ["M9", 126.380, 119.000], ["M9", 126.380, 121.000], ["M9", 126.380, 123.000], ["M9", 126.380, 125.000], ["M9", 126.380, 127.000], ["M9", 126.380, 129.000], ["M9", 126.380, 131.000], ["M9", 126.380, 133.000], ["M9", 126.380, 135.000], ["M9", 121.180, 15.000], ["M9", 121.180, 17.000], ["M9", 121.180, 19.000], ["M9", 121.180, 21.000], ["M9", 121.180, 23.000], ["M9", 121.180, 25.000], ["M9", 121.180, 27.000], ["M9", 121.180, 29.000], ["M9", 121.180, 31.000], ["M9", 121.180, 33.000], ["M9", 121.180, 35.000], ["M9", 121.180, 115.000], ["M9", 121.180, 117.000], ["M9", 121.180, 119.000], ["M9", 121.180, 121.000], ["M9", 121.180, 123.000], ["M9", 121.180, 125.000], ["M9", 121.180, 127.000], ["M9", 121.180, 129.000], ["M9", 121.180, 131.000], ["M9", 121.180, 133.000], ["M9", 121.180, 135.000], ["M9", 115.980, 15.000], ["M9", 115.980, 17.000], ["M9", 115.980, 19.000], ["M9", 115.980, 21.000], ["M9", 115.980, 23.000], ["M9", 115.980, 25.000], ["M9", 115.980, 27.000], ["M9", 115.980, 29.000], ["M9", 115.980, 31.000], ["M9", 115.980, 33.000], ["M9", 115.980, 35.000], ["M9", 115.980, 115.000], ["M9", 115.980, 117.000], ["M9", 115.980, 119.000], ["M9", 115.980, 121.000], ["M9", 115.980, 123.000], ["M9", 115.980, 125.000], ["M9", 115.980, 127.000], ["M9", 115.980, 129.000], ["M9", 115.980, 131.000], ["M9", 115.980, 133.000], ["M9", 115.980, 135.000], ["M9", 79.580, 65.000], ["M9", 79.580, 67.000], ["M9", 79.580, 69.000], ["M9", 79.580, 71.000], ["M9", 79.580, 73.000], ["M9", 79.580, 75.000], ["M9", 79.580, 77.000], ["M9", 79.580, 79.000], ["M9", 79.580, 81.000], ["M9", 79.580, 83.000], ["M9", 79.580, 85.000], ["M9", 74.380, 65.000], ["M9", 74.380, 67.000], ["M9", 74.380, 69.000], ["M9", 74.380, 71.000], ["M9", 74.380, 73.000], ["M9", 74.380, 75.000], ["M9", 74.380, 77.000], ["M9", 74.380, 79.000], ["M9", 74.380, 81.000], ["M9", 74.380, 83.000], ["M9", 74.380, 85.000], ["M9", 69.180, 65.000], ["M9", 69.180, 67.000], ["M9", 69.180, 69.000], ["M9", 69.180, 71.000], ["M9", 69.180, 73.000], ["M9", 69.180, 75.000], ["M9", 69.180, 77.000], ["M9", 69.180, 79.000], ["M9", 69.180, 81.000], ["M9", 69.180, 83.000], ["M9", 69.180, 85.000], ["M9", 32.780, 15.000], ["M9", 32.780, 17.000], ["M9", 32.780, 19.000], ["M9", 32.780, 21.000], ["M9", 32.780, 23.000], ["M9", 32.780, 25.000], ["M9", 32.780, 27.000], ["M9", 32.780, 29.000], ["M9", 32.780, 31.000], ["M9", 32.780, 33.000], ["M9", 32.780, 35.000], ["M9", 32.780, 115.000], ["M9", 32.780, 117.000], ["M9", 32.780, 119.000], ["M9", 32.780, 121.000], ["M9", 32.780, 123.000], ["M9", 32.780, 125.000], ["M9", 32.780, 127.000], ["M9", 32.780, 129.000], ["M9", 32.780, 131.000], ["M9", 32.780, 133.000], ["M9", 32.780, 135.000], ["M9", 27.580, 15.000], ["M9", 27.580, 17.000], ["M9", 27.580, 19.000], ["M9", 27.580, 21.000], ["M9", 27.580, 23.000], ["M9", 27.580, 25.000], ["M9", 27.580, 27.000], ["M9", 27.580, 29.000], ["M9", 27.580, 31.000], ["M9", 27.580, 33.000], ["M9", 27.580, 35.000], ["M9", 27.580, 115.000], ["M9", 27.580, 117.000], ["M9", 27.580, 119.000], ["M9", 27.580, 121.000], ["M9", 27.580, 123.000], ["M9", 27.580, 125.000], ["M9", 27.580, 127.000], ["M9", 27.580, 129.000], ["M9", 27.580, 131.000], ["M9", 27.580, 133.000], ["M9", 27.580, 135.000], ["M9", 22.380, 15.000], ["M9", 22.380, 17.000], ["M9", 22.380, 19.000], ["M9", 22.380, 21.000], ["M9", 22.380, 23.000], ["M9", 22.380, 25.000], ["M9", 22.380, 27.000], ["M9", 22.380, 29.000], ["M9", 22.380, 31.000], ["M9", 22.380, 33.000], ["M9", 22.380, 35.000], ["M9", 22.380, 115.000], ["M9", 22.380, 117.000], ["M9", 22.380, 119.000], ["M9", 22.380, 121.000], ["M9", 22.380, 123.000], ["M9", 22.380, 125.000], ["M9", 22.380, 127.000], ["M9", 22.380, 129.000], ["M9", 22.380, 131.000], ["M9", 22.380, 133.000], ["M9", 22.380, 135.000], ["M9", 17.180, 15.000], ["M9", 17.180, 17.000], ["M9", 17.180, 19.000], ["M9", 17.180, 21.000], ["M9", 17.180, 23.000], ["M9", 17.180, 25.000], ["M9", 17.180, 27.000], ["M9", 17.180, 29.000], ["M9", 17.180, 31.000], ["M9", 17.180, 33.000], ["M9", 17.180, 35.000], ["M9", 17.180, 115.000], ["M9", 17.180, 117.000], ["M9", 17.180, 119.000], ["M9", 17.180, 121.000], ["M9", 17.180, 123.000], ["M9", 17.180, 125.000], ["M9", 17.180, 127.000], ["M9", 17.180, 129.000], ["M9", 17.180, 131.000], ["M9", 17.180, 133.000], ["M9", 17.180, 135.000]]
sources.VSS = [["M9", 784.180, 15.000], ["M9", 784.180, 17.000], ["M9", 784.180, 19.000], ["M9", 784.180, 21.000], ["M9", 784.180, 23.000], ["M9", 784.180, 25.000], ["M9", 784.180, 27.000], ["M9", 784.180, 29.000], ["M9", 784.180, 31.000], ["M9", 784.180, 33.000], ["M9", 784.180, 35.000], ["M9", 784.180, 115.000], ["M9", 784.180, 117.000], ["M9", 784.180, 119.000], ["M9", 784.180, 121.000], ["M9", 784.180, 123.000], ["M9", 784.180, 125.000], ["M9", 784.180, 127.000], ["M9", 784.180, 129.000], ["M9", 784.180, 131.000], ["M9", 784.180, 133.000], ["M9", 784.180, 135.000], ["M9", 778.980, 15.000], ["M9", 778.980, 17.000], ["M9", 778.980, 19.000], ["M9", 778.980, 21.000], ["M9", 778.980, 23.000], ["M9", 778.980, 25.000], ["M9", 778.980, 27.000], ["M9", 778.980, 29.000], ["M9", 778.980, 31.000], ["M9", 778.980, 33.000], ["M9", 778.980, 35.000], ["M9", 778.980, 115.000], ["M9", 778.980, 117.000], ["M9", 778.980, 119.000], ["M9", 778.980, 121.000], ["M9", 778.980, 123.000], ["M9", 778.980, 125.000], ["M9", 778.980, 127.000], ["M9", 778.980, 129.000], ["M9", 778.980, 131.000], ["M9", 778.980, 133.000], ["M9", 778.980, 135.000], ["M9", 773.780, 15.000], ["M9", 773.780, 17.000], ["M9", 773.780, 19.000], ["M9", 773.780, 21.000], ["M9", 773.780, 23.000], ["M9", 773.780, 25.000], ["M9", 773.780, 27.000], ["M9", 773.780, 29.000], ["M9", 773.780, 31.000], ["M9", 773.780, 33.000], ["M9", 773.780, 35.000], ["M9", 773.780, 115.000], ["M9", 773.780, 117.000], ["M9", 773.780, 119.000], ["M9", 773.780, 121.000], ["M9", 773.780, 123.000], ["M9", 773.780, 125.000], ["M9", 773.780, 127.000], ["M9", 773.780, 129.000], ["M9", 773.780, 131.000], ["M9", 773.780, 133.000], ["M9", 773.780, 135.000], ["M9", 768.580, 15.000], ["M9", 768.580, 17.000], ["M9", 768.580, 19.000], ["M9", 768.580, 21.000], ["M9", 768.580, 23.000], ["M9", 768.580, 25.000], ["M9", 768.580, 27.000], ["M9", 768.580, 29.000], ["M9", 768.580, 31.000], ["M9", 768.580, 33.000], ["M9", 768.580, 35.000], ["M9", 768.580, 115.000], ["M9", 768.580, 117.000], ["M9", 768.580, 119.000], ["M9", 768.580, 121.000], ["M9", 768.580, 123.000], ["M9", 768.580, 125.000], ["M9", 768.580, 127.000], ["M9", 768.580, 129.000], ["M9", 768.580, 131.000], ["M9", 768.580, 133.000], ["M9", 768.580, 135.000], ["M9", 732.180, 65.000], ["M9", 732.180, 67.000], ["M9", 732.180, 69.000], ["M9", 732.180, 71.000], ["M9", 732.180, 73.000], ["M9", 732.180, 75.000], ["M9", 732.180, 77.000], ["M9", 732.180, 79.000], ["M9", 732.180, 81.000], ["M9", 732.180, 83.000], ["M9", 732.180, 85.000], ["M9", 726.980, 65.000], ["M9", 726.980, 67.000], ["M9", 726.980, 69.000], ["M9", 726.980, 71.000], ["M9", 726.980, 73.000], ["M9", 726.980, 75.000], ["M9", 726.980, 77.000], ["M9", 726.980, 79.000], ["M9", 726.980, 81.000], ["M9", 726.980, 83.000], ["M9", 726.980, 85.000], ["M9", 721.780, 65.000], ["M9", 721.780, 67.000], ["M9", 721.780, 69.000], ["M9", 721.780, 71.000], ["M9", 721.780, 73.000], ["M9", 721.780, 75.000], ["M9", 721.780, 77.000], ["M9", 721.780, 79.000], ["M9", 721.780, 81.000], ["M9", 721.780, 83.000], ["M9", 721.780, 85.000], ["M9", 716.580, 65.000], ["M9", 716.580, 67.000], ["M9", 716.580, 69.000], ["M9", 716.580, 71.000], ["M9", 716.580, 73.000], ["M9", 716.580, 75.000], ["M9", 716.580, 77.000], ["M9", 716.580, 79.000], ["M9", 716.580, 81.000], ["M9", 716.580, 83.000], ["M9", 716.580, 85.000], ["M9", 680.180, 15.000], ["M9", 680.180, 17.000], ["M9", 680.180, 19.000], ["M9", 680.180, 21.000], ["M9", 680.180, 23.000], ["M9", 680.180, 25.000], ["M9", 680.180, 27.000], ["M9", 680.180, 29.000], ["M9", 680.180, 31.000], ["M9", 680.180, 33.000], ["M9", 680.180, 35.000], ["M9", 680.180, 115.000], ["M9", 680.180, 117.000], ["M9", 680.180, 119.000], ["M9", 680.180, 121.000], ["M9", 680.180, 123.000], ["M9", 680.180, 125.000], ["M9", 680.180, 127.000], ["M9", 680.180, 129.000], ["M9", 680.180, 131.000], ["M9", 680.180, 133.000], ["M9", 680.180, 135.000], ["M9", 674.980, 15.000], ["M9", 674.980, 17.000], ["M9", 674.980, 19.000], ["M9", 674.980, 21.000], ["M9", 674.980, 23.000], ["M9", 674.980, 25.000], ["M9", 674.980, 27.000], ["M9", 674.980, 29.000], ["M9", 674.980, 31.000], ["M9", 674.980, 33.000], ["M9", 674.980, 35.000], ["M9", 674.980, 115.000], ["M9", 674.980, 117.000], ["M9", 674.980, 119.000], ["M9", 674.980, 121.000], ["M9", 674.980, 123.000], ["M9", 674.980, 125.000], ["M9", 674.980, 127.000], ["M9", 674.980, 129.000], ["M9", 674.980, 131.000], ["M9", 674.980, 133.000], ["M9", 674.980, 135.000], ["M9", 669.780, 15.000], ["M9", 669.780, 17.000], ["M9", 669.780, 19.000], ["M9", 669.780, 21.000], ["M9", 669.780, 23.000], ["M9", 669.780, 25.000], ["M9", 669.780, 27.000], ["M9", 669.780, 29.000], ["M9", 669.780, 31.000], ["M9", 669.780, 33.000], ["M9", 669.780, 35.000], ["M9", 669.780, 115.000], ["M9", 669.780, 117.000], ["M9", 669.780, 119.000], ["M9", 669.780, 121.000], ["M9", 669.780, 123.000], ["M9", 669.780, 125.000], ["M9", 669.780, 127.000], ["M9", 669.780, 129.000], ["M9", 669.780, 131.000], ["M9", 669.780, 133.000], ["M9", 669.780, 135.000], ["M9", 633.380, 65.000], ["M9", 633.380, 67.000], ["M9", 633.380, 69.000], ["M9", 633.380, 71.000], ["M9", 633.380, 73.000], ["M9", 633.380, 75.000], ["M9", 633.380, 77.000], ["M9", 633.380, 79.000], ["M9", 633.380, 81.000], ["M9", 633.380, 83.000], ["M9", 633.380, 85.000], ["M9", 628.180, 65.000], ["M9", 628.180, 67.000], ["M9", 628.180, 69.000], ["M9", 628.180, 71.000], ["M9", 628.180, 73.000], ["M9", 628.180, 75.000], ["M9", 628.180, 77.000], ["M9", 628.180, 79.000], ["M9", 628.180, 81.000], ["M9", 628.180, 83.000], ["M9", 628.180, 85.000], ["M9", 622.980, 65.000], ["M9", 622.980, 67.000], ["M9", 622.980, 69.000], ["M9", 622.980, 71.000], ["M9", 622.980, 73.000], ["M9", 622.980, 75.000], ["M9", 622.980, 77.000], ["M9", 622.980, 79.000], ["M9", 622.980, 81.000], ["M9", 622.980, 83.000], ["M9", 622.980, 85.000], ["M9", 617.780, 65.000], ["M9", 617.780, 67.000], ["M9", 617.780, 69.000], ["M9", 617.780, 71.000], ["M9", 617.780, 73.000], ["M9", 617.780, 75.000], ["M9", 617.780, 77.000], ["M9", 617.780, 79.000], ["M9", 617.780, 81.000], ["M9", 617.780, 83.000], ["M9", 617.780, 85.000], ["M9", 581.380, 15.000], ["M9", 581.380, 17.000], ["M9", 581.380, 19.000], ["M9", 581.380, 21.000], ["M9", 581.380, 23.000], ["M9", 581.380, 25.000], ["M9", 581.380, 27.000], ["M9", 581.380, 29.000], ["M9", 581.380, 31.000], ["M9", 581.380, 33.000], ["M9", 581.380, 35.000], ["M9", 581.380, 115.000], ["M9", 581.380, 117.000], ["M9", 581.380, 119.000], ["M9", 581.380, 121.000], ["M9", 581.380, 123.000], ["M9", 581.380, 125.000], ["M9", 581.380, 127.000], ["M9", 581.380, 129.000], ["M9", 581.380, 131.000], ["M9", 581.380, 133.000], ["M9", 581.380, 135.000], ["M9", 576.180, 15.000], ["M9", 576.180, 17.000], ["M9", 576.180, 19.000], ["M9", 576.180, 21.000], ["M9", 576.180, 23.000], ["M9", 576.180, 25.000], ["M9", 576.180, 27.000], ["M9", 576.180, 29.000], ["M9", 576.180, 31.000], ["M9", 576.180, 33.000], ["M9", 576.180, 35.000], ["M9", 576.180, 115.000], ["M9", 576.180, 117.000], ["M9", 576.180, 119.000], ["M9", 576.180, 121.000], ["M9", 576.180, 123.000], ["M9", 576.180, 125.000], ["M9", 576.180, 127.000], ["M9", 576.180, 129.000], ["M9", 576.180, 131.000], ["M9", 576.180, 133.000], ["M9", 576.180, 135.000], ["M9", 570.980, 15.000], ["M9", 570.980, 17.000], ["M9", 570.980, 19.000], ["M9", 570.980, 21.000], ["M9", 570.980, 23.000], ["M9", 570.980, 25.000], ["M9", 570.980, 27.000], ["M9", 570.980, 29.000], ["M9", 570.980, 31.000], ["M9", 570.980, 33.000], ["M9", 570.980, 35.000], ["M9", 570.980, 115.000], ["M9", 570.980, 117.000], ["M9", 570.980, 119.000], ["M9", 570.980, 121.000], ["M9", 570.980, 123.000], ["M9", 570.980, 125.000], ["M9", 570.980, 127.000], ["M9", 570.980, 129.000], ["M9", 570.980, 131.000], ["M9", 570.980, 133.000], ["M9", 570.980, 135.000], ["M9", 529.380, 65.000], ["M9", 529.380, 67.000], ["M9", 529.380, 69.000], ["M9", 529.380, 71.000], ["M9", 529.380, 73.000], ["M9", 529.380, 75.000], ["M9", 529.380, 77.000], ["M9", 529.380, 79.000], ["M9", 529.380, 81.000], ["M9", 529.380, 83.000], ["M9", 529.380, 85.000], ["M9", 524.180, 65.000], ["M9", 524.180, 67.000], ["M9", 524.180, 69.000], ["M9", 524.180, 71.000], ["M9", 524.180, 73.000], ["M9", 524.180, 75.000], ["M9", 524.180, 77.000], ["M9", 524.180, 79.000], ["M9", 524.180, 81.000], ["M9", 524.180, 83.000], ["M9", 524.180, 85.000], ["M9", 518.980, 65.000], ["M9", 518.980, 67.000], ["M9", 518.980, 69.000], ["M9", 518.980, 71.000], ["M9", 518.980, 73.000], ["M9", 518.980, 75.000], ["M9", 518.980, 77.000], ["M9", 518.980, 79.000], ["M9", 518.980, 81.000], ["M9", 518.980, 83.000], ["M9", 518.980, 85.000], ["M9", 482.580, 15.000], ["M9", 482.580, 17.000], ["M9", 482.580, 19.000], ["M9", 482.580, 21.000], ["M9", 482.580, 23.000], ["M9", 482.580, 25.000], ["M9", 482.580, 27.000], ["M9", 482.580, 29.000], ["M9", 482.580, 31.000], ["M9", 482.580, 33.000], ["M9", 482.580, 35.000], ["M9", 482.580, 115.000], ["M9", 482.580, 117.000], ["M9", 482.580, 119.000], ["M9", 482.580, 121.000], ["M9", 482.580, 123.000], ["M9", 482.580, 125.000], ["M9", 482.580, 127.000], ["M9", 482.580, 129.000], ["M9", 482.580, 131.000], ["M9", 482.580, 133.000], ["M9", 482.580, 135.000], ["M9", 477.380, 15.000], ["M9", 477.380, 17.000], ["M9", 477.380, 19.000], ["M9", 477.380, 21.000], ["M9", 477.380, 23.000], ["M9", 477.380, 25.000], ["M9", 477.380, 27.000], ["M9", 477.380, 29.000], ["M9", 477.380, 31.000], ["M9", 477.380, 33.000], ["M9", 477.380, 35.000], ["M9", 477.380, 115.000], ["M9", 477.380, 117.000], ["M9", 477.380, 119.000], ["M9", 477.380, 121.000], ["M9", 477.380, 123.000], ["M9", 477.380, 125.000], ["M9", 477.380, 127.000], ["M9", 477.380, 129.000], ["M9", 477.380, 131.000], ["M9", 477.380, 133.000], ["M9", 477.380, 135.000], ["M9", 472.180, 15.000], ["M9", 472.180, 17.000], ["M9", 472.180, 19.000], ["M9", 472.180, 21.000], ["M9", 472.180, 23.000], ["M9", 472.180, 25.000], ["M9", 472.180, 27.000], ["M9", 472.180, 29.000], ["M9", 472.180, 31.000], ["M9", 472.180, 33.000], ["M9", 472.180, 35.000], ["M9", 472.180, 115.000], ["M9", 472.180, 117.000], ["M9", 472.180, 119.000], ["M9", 472.180, 121.000], ["M9", 472.180, 123.000], ["M9", 472.180, 125.000], ["M9", 472.180, 127.000], ["M9", 472.180, 129.000], ["M9", 472.180, 131.000], ["M9", 472.180, 133.000], ["M9", 472.180, 135.000], ["M9", 466.980, 15.000], ["M9", 466.980, 17.000], ["M9", 466.980, 19.000], ["M9", 466.980, 21.000], ["M9", 466.980, 23.000], ["M9", 466.980, 25.000], ["M9", 466.980, 27.000], ["M9", 466.980, 29.000], ["M9", 466.980, 31.000], ["M9", 466.980, 33.000], ["M9", 466.980, 35.000], ["M9", 466.980, 115.000], ["M9", 466.980, 117.000], ["M9", 466.980, 119.000], ["M9", 466.980, 121.000], ["M9", 466.980, 123.000], ["M9", 466.980, 125.000], ["M9", 466.980, 127.000], ["M9", 466.980, 129.000], ["M9", 466.980, 131.000], ["M9", 466.980, 133.000], ["M9", 466.980, 135.000], ["M9", 430.580, 65.000], ["M9", 430.580, 67.000], ["M9", 430.580, 69.000], ["M9", 430.580, 71.000], ["M9", 430.580, 73.000], ["M9", 430.580, 75.000], ["M9", 430.580, 77.000], ["M9", 430.580, 79.000], ["M9", 430.580, 81.000], ["M9", 430.580, 83.000], ["M9", 430.580, 85.000], ["M9", 425.380, 65.000], ["M9", 425.380, 67.000], ["M9", 425.380, 69.000], ["M9", 425.380, 71.000], ["M9", 425.380, 73.000], ["M9", 425.380, 75.000], ["M9", 425.380, 77.000], ["M9", 425.380, 79.000], ["M9", 425.380, 81.000], ["M9", 425.380, 83.000], ["M9", 425.380, 85.000], ["M9", 420.180, 65.000], ["M9", 420.180, 67.000], ["M9", 420.180, 69.000], ["M9", 420.180, 71.000], ["M9", 420.180, 73.000], ["M9", 420.180, 75.000], ["M9", 420.180, 77.000], ["M9", 420.180, 79.000], ["M9", 420.180, 81.000], ["M9", 420.180, 83.000], ["M9", 420.180, 85.000], ["M9", 383.780, 15.000], ["M9", 383.780, 17.000], ["M9", 383.780, 19.000], ["M9", 383.780, 21.000], ["M9", 383.780, 23.000], ["M9", 383.780, 25.000], ["M9", 383.780, 27.000], ["M9", 383.780, 29.000], ["M9", 383.780, 31.000], ["M9", 383.780, 33.000], ["M9", 383.780, 35.000], ["M9", 383.780, 115.000], ["M9", 383.780, 117.000], ["M9", 383.780, 119.000], ["M9", 383.780, 121.000], ["M9", 383.780, 123.000], ["M9", 383.780, 125.000], ["M9", 383.780, 127.000], ["M9", 383.780, 129.000], ["M9", 383.780, 131.000], ["M9", 383.780, 133.000], ["M9", 383.780, 135.000], ["M9", 378.580, 15.000], ["M9", 378.580, 17.000], ["M9", 378.580, 19.000], ["M9", 378.580, 21.000], ["M9", 378.580, 23.000], ["M9", 378.580, 25.000], ["M9", 378.580, 27.000], ["M9", 378.580, 29.000], ["M9", 378.580, 31.000], ["M9", 378.580, 33.000], ["M9", 378.580, 35.000], ["M9", 378.580, 115.000], ["M9", 378.580, 117.000], ["M9", 378.580, 119.000], ["M9", 378.580, 121.000], ["M9", 378.580, 123.000], ["M9", 378.580, 125.000], ["M9", 378.580, 127.000], ["M9", 378.580, 129.000], ["M9", 378.580, 131.000], ["M9", 378.580, 133.000], ["M9", 378.580, 135.000], ["M9", 373.380, 15.000], ["M9", 373.380, 17.000], ["M9", 373.380, 19.000], ["M9", 373.380, 21.000], ["M9", 373.380, 23.000], ["M9", 373.380, 25.000], ["M9", 373.380, 27.000], ["M9", 373.380, 29.000], ["M9", 373.380, 31.000], ["M9", 373.380, 33.000], ["M9", 373.380, 35.000], ["M9", 373.380, 115.000], ["M9", 373.380, 117.000], ["M9", 373.380, 119.000], ["M9", 373.380, 121.000], ["M9", 373.380, 123.000], ["M9", 373.380, 125.000], ["M9", 373.380, 127.000], ["M9", 373.380, 129.000], ["M9", 373.380, 131.000], ["M9", 373.380, 133.000], ["M9", 373.380, 135.000], ["M9", 368.180, 15.000], ["M9", 368.180, 17.000], ["M9", 368.180, 19.000], ["M9", 368.180, 21.000], ["M9", 368.180, 23.000], ["M9", 368.180, 25.000], ["M9", 368.180, 27.000], ["M9", 368.180, 29.000], ["M9", 368.180, 31.000], ["M9", 368.180, 33.000], ["M9", 368.180, 35.000], ["M9", 368.180, 115.000], ["M9", 368.180, 117.000], ["M9", 368.180, 119.000], ["M9", 368.180, 121.000], ["M9", 368.180, 123.000], ["M9", 368.180, 125.000], ["M9", 368.180, 127.000], ["M9", 368.180, 129.000], ["M9", 368.180, 131.000], ["M9", 368.180, 133.000], ["M9", 368.180, 135.000], ["M9", 331.780, 65.000], ["M9", 331.780, 67.000], ["M9", 331.780, 69.000], ["M9", 331.780, 71.000], ["M9", 331.780, 73.000], ["M9", 331.780, 75.000], ["M9", 331.780, 77.000], ["M9", 331.780, 79.000], ["M9", 331.780, 81.000], ["M9", 331.780, 83.000], ["M9", 331.780, 85.000], ["M9", 326.580, 65.000], ["M9", 326.580, 67.000], ["M9", 326.580, 69.000], ["M9", 326.580, 71.000], ["M9", 326.580, 73.000], ["M9", 326.580, 75.000], ["M9", 326.580, 77.000], ["M9", 326.580, 79.000], ["M9", 326.580, 81.000], ["M9", 326.580, 83.000], ["M9", 326.580, 85.000], ["M9", 321.380, 65.000], ["M9", 321.380, 67.000], ["M9", 321.380, 69.000], ["M9", 321.380, 71.000], ["M9", 321.380, 73.000], ["M9", 321.380, 75.000], ["M9", 321.380, 77.000], ["M9", 321.380, 79.000], ["M9", 321.380, 81.000], ["M9", 321.380, 83.000], ["M9", 321.380, 85.000], ["M9", 316.180, 65.000], ["M9", 316.180, 67.000], ["M9", 316.180, 69.000], ["M9", 316.180, 71.000], ["M9", 316.180, 73.000], ["M9", 316.180, 75.000], ["M9", 316.180, 77.000], ["M9", 316.180, 79.000], ["M9", 316.180, 81.000], ["M9", 316.180, 83.000], ["M9", 316.180, 85.000], ["M9", 279.780, 15.000], ["M9", 279.780, 17.000], ["M9", 279.780, 19.000], ["M9", 279.780, 21.000], ["M9", 279.780, 23.000], ["M9", 279.780, 25.000], ["M9", 279.780, 27.000], ["M9", 279.780, 29.000], ["M9", 279.780, 31.000], ["M9", 279.780, 33.000], ["M9", 279.780, 35.000], ["M9", 279.780, 115.000], ["M9", 279.780, 117.000], ["M9", 279.780, 119.000], ["M9", 279.780, 121.000], ["M9", 279.780, 123.000], ["M9", 279.780, 125.000], ["M9", 279.780, 127.000], ["M9", 279.780, 129.000], ["M9", 279.780, 131.000], ["M9", 279.780, 133.000], ["M9", 279.780, 135.000], ["M9", 274.580, 15.000], ["M9", 274.580, 17.000], ["M9", 274.580, 19.000], ["M9", 274.580, 21.000], ["M9", 274.580, 23.000], ["M9", 274.580, 25.000], ["M9", 274.580, 27.000], ["M9", 274.580, 29.000], ["M9", 274.580, 31.000], ["M9", 274.580, 33.000], ["M9", 274.580, 35.000], ["M9", 274.580, 115.000], ["M9", 274.580, 117.000], ["M9", 274.580, 119.000], ["M9", 274.580, 121.000], ["M9", 274.580, 123.000], ["M9", 274.580, 125.000], ["M9", 274.580, 127.000], ["M9", 274.580, 129.000], ["M9", 274.580, 131.000], ["M9", 274.580, 133.000], ["M9", 274.580, 135.000], ["M9", 269.380, 15.000], ["M9", 269.380, 17.000], ["M9", 269.380, 19.000], ["M9", 269.380, 21.000], ["M9", 269.380, 23.000], ["M9", 269.380, 25.000], ["M9", 269.380, 27.000], ["M9", 269.380, 29.000], ["M9", 269.380, 31.000], ["M9", 269.380, 33.000], ["M9", 269.380, 35.000], ["M9", 269.380, 115.000], ["M9", 269.380, 117.000], ["M9", 269.380, 119.000], ["M9", 269.380, 121.000], ["M9", 269.380, 123.000], ["M9", 269.380, 125.000], ["M9", 269.380, 127.000], ["M9", 269.380, 129.000], ["M9", 269.380, 131.000], ["M9", 269.380, 133.000], ["M9", 269.380, 135.000], ["M9", 232.980, 65.000], ["M9", 232.980, 67.000], ["M9", 232.980, 69.000], ["M9", 232.980, 71.000], ["M9", 232.980, 73.000], ["M9", 232.980, 75.000], ["M9", 232.980, 77.000], ["M9", 232.980, 79.000], ["M9", 232.980, 81.000], ["M9", 232.980, 83.000], ["M9", 232.980, 85.000], ["M9", 227.780, 65.000], ["M9", 227.780, 67.000], ["M9", 227.780, 69.000], ["M9", 227.780, 71.000], ["M9", 227.780, 73.000], ["M9", 227.780, 75.000], ["M9", 227.780, 77.000], ["M9", 227.780, 79.000], ["M9", 227.780, 81.000], ["M9", 227.780, 83.000], ["M9", 227.780, 85.000], ["M9", 222.580, 65.000], ["M9", 222.580, 67.000], ["M9", 222.580, 69.000], ["M9", 222.580, 71.000], ["M9", 222.580, 73.000], ["M9", 222.580, 75.000], ["M9", 222.580, 77.000], ["M9", 222.580, 79.000], ["M9", 222.580, 81.000], ["M9", 222.580, 83.000], ["M9", 222.580, 85.000], ["M9", 217.380, 65.000], ["M9", 217.380, 67.000], ["M9", 217.380, 69.000], ["M9", 217.380, 71.000], ["M9", 217.380, 73.000], ["M9", 217.380, 75.000], ["M9", 217.380, 77.000], ["M9", 217.380, 79.000], ["M9", 217.380, 81.000], ["M9", 217.380, 83.000], ["M9", 217.380, 85.000], ["M9", 180.980, 15.000], ["M9", 180.980, 17.000], ["M9", 180.980, 19.000], ["M9", 180.980, 21.000], ["M9", 180.980, 23.000], ["M9", 180.980, 25.000], ["M9", 180.980, 27.000], ["M9", 180.980, 29.000], ["M9", 180.980, 31.000], ["M9", 180.980, 33.000], ["M9", 180.980, 35.000], ["M9", 180.980, 115.000], ["M9", 180.980, 117.000], ["M9", 180.980, 119.000], ["M9", 180.980, 121.000], ["M9", 180.980, 123.000], ["M9", 180.980, 125.000], ["M9", 180.980, 127.000], ["M9", 180.980, 129.000], ["M9", 180.980, 131.000], ["M9", 180.980, 133.000], ["M9", 180.980, 135.000], ["M9", 175.780, 15.000], ["M9", 175.780, 17.000], ["M9", 175.780, 19.000], ["M9", 175.780, 21.000], ["M9", 175.780, 23.000], ["M9", 175.780, 25.000], ["M9", 175.780, 27.000], ["M9", 175.780, 29.000], ["M9", 175.780, 31.000], ["M9", 175.780, 33.000], ["M9", 175.780, 35.000], ["M9", 175.780, 115.000], ["M9", 175.780, 117.000], ["M9", 175.780, 119.000], ["M9", 175.780, 121.000], ["M9", 175.780, 123.000], ["M9", 175.780, 125.000], ["M9", 175.780, 127.000], ["M9", 175.780, 129.000], ["M9", 175.780, 131.000], ["M9", 175.780, 133.000], ["M9", 175.780, 135.000], ["M9", 170.580, 15.000], ["M9", 170.580, 17.000], ["M9", 170.580, 19.000], ["M9", 170.580, 21.000], ["M9", 170.580, 23.000], ["M9", 170.580, 25.000], ["M9", 170.580, 27.000], ["M9", 170.580, 29.000], ["M9", 170.580, 31.000], ["M9", 170.580, 33.000], ["M9", 170.580, 35.000], ["M9", 170.580, 115.000], ["M9", 170.580, 117.000], ["M9", 170.580, 119.000], ["M9", 170.580, 121.000], ["M9", 170.580, 123.000], ["M9", 170.580, 125.000], ["M9", 170.580, 127.000], ["M9", 170.580, 129.000], ["M9", 170.580, 131.000], ["M9", 170.580, 133.000], ["M9", 170.580, 135.000], ["M9", 134.180, 65.000], ["M9", 134.180, 67.000], ["M9", 134.180, 69.000], ["M9", 134.180, 71.000], ["M9", 134.180, 73.000], ["M9", 134.180, 75.000], ["M9", 134.180, 77.000], ["M9", 134.180, 79.000], ["M9", 134.180, 81.000], ["M9", 134.180, 83.000], ["M9", 134.180, 85.000], ["M9", 128.980, 65.000], ["M9", 128.980, 67.000], ["M9", 128.980, 69.000], ["M9", 128.980, 71.000], ["M9", 128.980, 73.000], ["M9", 128.980, 75.000], ["M9", 128.980, 77.000], ["M9", 128.980, 79.000], ["M9", 128.980, 81.000], ["M9", 128.980, 83.000], ["M9", 128.980, 85.000], ["M9", 123.780, 65.000], ["M9", 123.780, 67.000], ["M9", 123.780, 69.000], ["M9", 123.780, 71.000], ["M9", 123.780, 73.000], ["M9", 123.780, 75.000], ["M9", 123.780, 77.000], ["M9", 123.780, 79.000], ["M9", 123.780, 81.000], ["M9", 123.780, 83.000], ["M9", 123.780, 85.000], ["M9", 118.580, 65.000], ["M9", 118.580, 67.000], ["M9", 118.580, 69.000], ["M9", 118.580, 71.000], ["M9", 118.580, 73.000], ["M9", 118.580, 75.000], ["M9", 118.580, 77.000], ["M9", 118.580, 79.000], ["M9", 118.580, 81.000], ["M9", 118.580, 83.000], ["M9", 118.580, 85.000], ["M9", 82.180, 15.000], ["M9", 82.180, 17.000], ["M9", 82.180, 19.000], ["M9", 82.180, 21.000], ["M9", 82.180, 23.000], ["M9", 82.180, 25.000], ["M9", 82.180, 27.000], ["M9", 82.180, 29.000], ["M9", 82.180, 31.000], ["M9", 82.180, 33.000], ["M9", 82.180, 35.000], ["M9", 82.180, 115.000], ["M9", 82.180, 117.000], ["M9", 82.180, 119.000], ["M9", 82.180, 121.000], ["M9", 82.180, 123.000], ["M9", 82.180, 125.000], ["M9", 82.180, 127.000], ["M9", 82.180, 129.000], ["M9", 82.180, 131.000], ["M9", 82.180, 133.000], ["M9", 82.180, 135.000], ["M9", 76.980, 15.000], ["M9", 76.980, 17.000], ["M9", 76.980, 19.000], ["M9", 76.980, 21.000], ["M9", 76.980, 23.000], ["M9", 76.980, 25.000], ["M9", 76.980, 27.000], ["M9", 76.980, 29.000], ["M9", 76.980, 31.000], ["M9", 76.980, 33.000], ["M9", 76.980, 35.000], ["M9", 76.980, 115.000], ["M9", 76.980, 117.000], ["M9", 76.980, 119.000], ["M9", 76.980, 121.000], ["M9", 76.980, 123.000], ["M9", 76.980, 125.000], ["M9", 76.980, 127.000], ["M9", 76.980, 129.000], ["M9", 76.980, 131.000], ["M9", 76.980, 133.000], ["M9", 76.980, 135.000], ["M9", 71.780, 15.000], ["M9", 71.780, 17.000], ["M9", 71.780, 19.000], ["M9", 71.780, 21.000], ["M9", 71.780, 23.000], ["M9", 71.780, 25.000], ["M9", 71.780, 27.000], ["M9", 71.780, 29.000], ["M9", 71.780, 31.000], ["M9", 71.780, 33.000], ["M9", 71.780, 35.000], ["M9", 71.780, 115.000], ["M9", 71.780, 117.000], ["M9", 71.780, 119.000], ["M9", 71.780, 121.000], ["M9", 71.780, 123.000], ["M9", 71.780, 125.000], ["M9", 71.780, 127.000], ["M9", 71.780, 129.000], ["M9", 71.780, 131.000], ["M9", 71.780, 133.000], ["M9", 71.780, 135.000], ["M9", 66.580, 15.000], ["M9", 66.580, 17.000], ["M9", 66.580, 19.000], ["M9", 66.580, 21.000], ["M9", 66.580, 23.000], ["M9", 66.580, 25.000], ["M9", 66.580, 27.000], ["M9", 66.580, 29.000], ["M9", 66.580, 31.000], ["M9", 66.580, 33.000], ["M9", 66.580, 35.000], ["M9", 66.580, 115.000], ["M9", 66.580, 117.000], ["M9", 66.580, 119.000], ["M9", 66.580, 121.000], ["M9", 66.580, 123.000], ["M9", 66.580, 125.000], ["M9", 66.580, 127.000], ["M9", 66.580, 129.000], ["M9", 66.580, 131.000], ["M9", 66.580, 133.000], ["M9", 66.580, 135.000], ["M9", 30.180, 65.000], ["M9", 30.180, 67.000], ["M9", 30.180, 69.000], ["M9", 30.180, 71.000], ["M9", 30.180, 73.000], ["M9", 30.180, 75.000], ["M9", 30.180, 77.000], ["M9", 30.180, 79.000], ["M9", 30.180, 81.000], ["M9", 30.180, 83.000], ["M9", 30.180, 85.000], ["M9", 24.980, 65.000], ["M9", 24.980, 67.000], ["M9", 24.980, 69.000], ["M9", 24.980, 71.000], ["M9", 24.980, 73.000], ["M9", 24.980, 75.000], ["M9", 24.980, 77.000], ["M9", 24.980, 79.000], ["M9", 24.980, 81.000], ["M9", 24.980, 83.000], ["M9", 24.980, 85.000], ["M9", 19.780, 65.000], ["M9", 19.780, 67.000], ["M9", 19.780, 69.000], ["M9", 19.780, 71.000], ["M9", 19.780, 73.000], ["M9", 19.780, 75.000], ["M9", 19.780, 77.000], ["M9", 19.780, 79.000], ["M9", 19.780, 81.000], ["M9", 19.780, 83.000], ["M9", 19.780, 85.000]]
