# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_7: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 63.584], ["M6", 3.080, 63.584], ["M6", 5.080, 63.584], ["M6", 7.080, 63.584], ["M6", 9.080, 63.584], ["M6", 11.080, 63.584], ["M6", 13.080, 63.584], ["M6", 15.080, 63.584], ["M6", 17.080, 63.584], ["M6", 1.080, 61.984], ["M6", 3.080, 61.984], ["M6", 5.080, 61.984], ["M6", 7.080, 61.984], ["M6", 9.080, 61.984], ["M6", 11.080, 61.984], ["M6", 13.080, 61.984], ["M6", 15.080, 61.984], ["M6", 17.080, 61.984], ["M6", 1.080, 60.384], ["M6", 3.080, 60.384], ["M6", 5.080, 60.384], ["M6", 7.080, 60.384], ["M6", 9.080, 60.384], ["M6", 11.080, 60.384], ["M6", 13.080, 60.384], ["M6", 15.080, 60.384], ["M6", 17.080, 60.384], ["M6", 1.080, 58.784], ["M6", 3.080, 58.784], ["M6", 5.080, 58.784], ["M6", 7.080, 58.784], ["M6", 9.080, 58.784], ["M6", 11.080, 58.784], ["M6", 13.080, 58.784], ["M6", 15.080, 58.784], ["M6", 17.080, 58.784], ["M6", 1.080, 57.184], ["M6", 3.080, 57.184], ["M6", 5.080, 57.184], ["M6", 7.080, 57.184], ["M6", 9.080, 57.184], ["M6", 11.080, 57.184], ["M6", 13.080, 57.184], ["M6", 15.080, 57.184], ["M6", 17.080, 57.184], ["M6", 1.080, 55.584], ["M6", 3.080, 55.584], ["M6", 5.080, 55.584], ["M6", 7.080, 55.584], ["M6", 9.080, 55.584], ["M6", 11.080, 55.584], ["M6", 13.080, 55.584], ["M6", 15.080, 55.584], ["M6", 17.080, 55.584], ["M6", 1.080, 53.984], ["M6", 3.080, 53.984], ["M6", 5.080, 53.984], ["M6", 7.080, 53.984], ["M6", 9.080, 53.984], ["M6", 11.080, 53.984], ["M6", 13.080, 53.984], ["M6", 15.080, 53.984], ["M6", 17.080, 53.984], ["M6", 1.080, 52.384], ["M6", 3.080, 52.384], ["M6", 5.080, 52.384], ["M6", 7.080, 52.384], ["M6", 9.080, 52.384], ["M6", 11.080, 52.384], ["M6", 13.080, 52.384], ["M6", 15.080, 52.384], ["M6", 17.080, 52.384], ["M6", 1.080, 50.784], ["M6", 3.080, 50.784], ["M6", 5.080, 50.784], ["M6", 7.080, 50.784], ["M6", 9.080, 50.784], ["M6", 11.080, 50.784], ["M6", 13.080, 50.784], ["M6", 15.080, 50.784], ["M6", 17.080, 50.784], ["M6", 1.080, 49.184], ["M6", 3.080, 49.184], ["M6", 5.080, 49.184], ["M6", 7.080, 49.184], ["M6", 9.080, 49.184], ["M6", 11.080, 49.184], ["M6", 13.080, 49.184], ["M6", 15.080, 49.184], ["M6", 17.080, 49.184], ["M6", 1.080, 47.584], ["M6", 3.080, 47.584], ["M6", 5.080, 47.584], ["M6", 7.080, 47.584], ["M6", 9.080, 47.584], ["M6", 11.080, 47.584], ["M6", 13.080, 47.584], ["M6", 15.080, 47.584], ["M6", 17.080, 47.584], ["M6", 1.080, 45.984], ["M6", 3.080, 45.984], ["M6", 5.080, 45.984], ["M6", 7.080, 45.984], ["M6", 9.080, 45.984], ["M6", 11.080, 45.984], ["M6", 13.080, 45.984], ["M6", 15.080, 45.984], ["M6", 17.080, 45.984], ["M6", 47.224, 12.924], ["M6", 49.224, 12.924], ["M6", 51.224, 12.924], ["M6", 53.224, 12.924], ["M6", 55.224, 12.924], ["M6", 57.224, 12.924], ["M6", 59.224, 12.924], ["M6", 61.224, 12.924], ["M6", 63.224, 12.924], ["M6", 65.224, 12.924], ["M6", 67.224, 12.924], ["M6", 47.224, 11.324], ["M6", 49.224, 11.324], ["M6", 51.224, 11.324], ["M6", 53.224, 11.324], ["M6", 55.224, 11.324], ["M6", 57.224, 11.324], ["M6", 59.224, 11.324], ["M6", 61.224, 11.324], ["M6", 63.224, 11.324], ["M6", 65.224, 11.324], ["M6", 67.224, 11.324], ["M6", 47.224, 9.724], ["M6", 49.224, 9.724], ["M6", 51.224, 9.724], ["M6", 53.224, 9.724], ["M6", 55.224, 9.724], ["M6", 57.224, 9.724], ["M6", 59.224, 9.724], ["M6", 61.224, 9.724], ["M6", 63.224, 9.724], ["M6", 65.224, 9.724], ["M6", 67.224, 9.724], ["M6", 47.224, 8.124], ["M6", 49.224, 8.124], ["M6", 51.224, 8.124], ["M6", 53.224, 8.124], ["M6", 55.224, 8.124], ["M6", 57.224, 8.124], ["M6", 59.224, 8.124], ["M6", 61.224, 8.124], ["M6", 63.224, 8.124], ["M6", 65.224, 8.124], ["M6", 67.224, 8.124], ["M6", 47.224, 6.524], ["M6", 49.224, 6.524], ["M6", 51.224, 6.524], ["M6", 53.224, 6.524], ["M6", 55.224, 6.524], ["M6", 57.224, 6.524], ["M6", 59.224, 6.524], ["M6", 61.224, 6.524], ["M6", 63.224, 6.524], ["M6", 65.224, 6.524], ["M6", 67.224, 6.524], ["M6", 47.224, 4.924], ["M6", 49.224, 4.924], ["M6", 51.224, 4.924], ["M6", 53.224, 4.924], ["M6", 55.224, 4.924], ["M6", 57.224, 4.924], ["M6", 59.224, 4.924], ["M6", 61.224, 4.924], ["M6", 63.224, 4.924], ["M6", 65.224, 4.924], ["M6", 67.224, 4.924], ["M6", 47.224, 3.324], ["M6", 49.224, 3.324], ["M6", 51.224, 3.324], ["M6", 53.224, 3.324], ["M6", 55.224, 3.324], ["M6", 57.224, 3.324], ["M6", 59.224, 3.324], ["M6", 61.224, 3.324], ["M6", 63.224, 3.324], ["M6", 65.224, 3.324], ["M6", 67.224, 3.324], ["M6", 47.224, 1.724], ["M6", 49.224, 1.724], ["M6", 51.224, 1.724], ["M6", 53.224, 1.724], ["M6", 55.224, 1.724], ["M6", 57.224, 1.724], ["M6", 59.224, 1.724], ["M6", 61.224, 1.724], ["M6", 63.224, 1.724], ["M6", 65.224, 1.724], ["M6", 67.224, 1.724], ["M6", 47.224, 113.584], ["M6", 49.224, 113.584], ["M6", 51.224, 113.584], ["M6", 53.224, 113.584], ["M6", 55.224, 113.584], ["M6", 57.224, 113.584], ["M6", 59.224, 113.584], ["M6", 61.224, 113.584], ["M6", 63.224, 113.584], ["M6", 65.224, 113.584], ["M6", 67.224, 113.584], ["M6", 47.224, 111.984], ["M6", 49.224, 111.984], ["M6", 51.224, 111.984], ["M6", 53.224, 111.984], ["M6", 55.224, 111.984], ["M6", 57.224, 111.984], ["M6", 59.224, 111.984], ["M6", 61.224, 111.984], ["M6", 63.224, 111.984], ["M6", 65.224, 111.984], ["M6", 67.224, 111.984], ["M6", 47.224, 110.384], ["M6", 49.224, 110.384], ["M6", 51.224, 110.384], ["M6", 53.224, 110.384], ["M6", 55.224, 110.384], ["M6", 57.224, 110.384], ["M6", 59.224, 110.384], ["M6", 61.224, 110.384], ["M6", 63.224, 110.384], ["M6", 65.224, 110.384], ["M6", 67.224, 110.384], ["M6", 47.224, 108.784], ["M6", 49.224, 108.784], ["M6", 51.224, 108.784], ["M6", 53.224, 108.784], ["M6", 55.224, 108.784], ["M6", 57.224, 108.784], ["M6", 59.224, 108.784], ["M6", 61.224, 108.784], ["M6", 63.224, 108.784], ["M6", 65.224, 108.784], ["M6", 67.224, 108.784], ["M6", 47.224, 107.184], ["M6", 49.224, 107.184], ["M6", 51.224, 107.184], ["M6", 53.224, 107.184], ["M6", 55.224, 107.184], ["M6", 57.224, 107.184], ["M6", 59.224, 107.184], ["M6", 61.224, 107.184], ["M6", 63.224, 107.184], ["M6", 65.224, 107.184], ["M6", 67.224, 107.184], ["M6", 47.224, 105.584], ["M6", 49.224, 105.584], ["M6", 51.224, 105.584], ["M6", 53.224, 105.584], ["M6", 55.224, 105.584], ["M6", 57.224, 105.584], ["M6", 59.224, 105.584], ["M6", 61.224, 105.584], ["M6", 63.224, 105.584], ["M6", 65.224, 105.584], ["M6", 67.224, 105.584], ["M6", 47.224, 103.984], ["M6", 49.224, 103.984], ["M6", 51.224, 103.984], ["M6", 53.224, 103.984], ["M6", 55.224, 103.984], ["M6", 57.224, 103.984], ["M6", 59.224, 103.984], ["M6", 61.224, 103.984], ["M6", 63.224, 103.984], ["M6", 65.224, 103.984], ["M6", 67.224, 103.984], ["M6", 47.224, 102.384], ["M6", 49.224, 102.384], ["M6", 51.224, 102.384], ["M6", 53.224, 102.384], ["M6", 55.224, 102.384], ["M6", 57.224, 102.384], ["M6", 59.224, 102.384], ["M6", 61.224, 102.384], ["M6", 63.224, 102.384], ["M6", 65.224, 102.384], ["M6", 67.224, 102.384], ["M6", 47.224, 100.784], ["M6", 49.224, 100.784], ["M6", 51.224, 100.784], ["M6", 53.224, 100.784], ["M6", 55.224, 100.784], ["M6", 57.224, 100.784], ["M6", 59.224, 100.784], ["M6", 61.224, 100.784], ["M6", 63.224, 100.784], ["M6", 65.224, 100.784], ["M6", 67.224, 100.784], ["M6", 47.224, 99.184], ["M6", 49.224, 99.184], ["M6", 51.224, 99.184], ["M6", 53.224, 99.184], ["M6", 55.224, 99.184], ["M6", 57.224, 99.184], ["M6", 59.224, 99.184], ["M6", 61.224, 99.184], ["M6", 63.224, 99.184], ["M6", 65.224, 99.184], ["M6", 67.224, 99.184], ["M6", 47.224, 97.584], ["M6", 49.224, 97.584], ["M6", 51.224, 97.584], ["M6", 53.224, 97.584], ["M6", 55.224, 97.584], ["M6", 57.224, 97.584], ["M6", 59.224, 97.584], ["M6", 61.224, 97.584], ["M6", 63.224, 97.584], ["M6", 65.224, 97.584], ["M6", 67.224, 97.584], ["M6", 47.224, 95.984], ["M6", 49.224, 95.984], ["M6", 51.224, 95.984], ["M6", 53.224, 95.984], ["M6", 55.224, 95.984], ["M6", 57.224, 95.984], ["M6", 59.224, 95.984], ["M6", 61.224, 95.984], ["M6", 63.224, 95.984], ["M6", 65.224, 95.984], ["M6", 67.224, 95.984]]
sources.VSS = [["M6", 1.080, 12.280], ["M6", 3.080, 12.280], ["M6", 5.080, 12.280], ["M6", 7.080, 12.280], ["M6", 9.080, 12.280], ["M6", 11.080, 12.280], ["M6", 13.080, 12.280], ["M6", 15.080, 12.280], ["M6", 17.080, 12.280], ["M6", 1.080, 10.680], ["M6", 3.080, 10.680], ["M6", 5.080, 10.680], ["M6", 7.080, 10.680], ["M6", 9.080, 10.680], ["M6", 11.080, 10.680], ["M6", 13.080, 10.680], ["M6", 15.080, 10.680], ["M6", 17.080, 10.680], ["M6", 1.080, 9.080], ["M6", 3.080, 9.080], ["M6", 5.080, 9.080], ["M6", 7.080, 9.080], ["M6", 9.080, 9.080], ["M6", 11.080, 9.080], ["M6", 13.080, 9.080], ["M6", 15.080, 9.080], ["M6", 17.080, 9.080], ["M6", 1.080, 7.480], ["M6", 3.080, 7.480], ["M6", 5.080, 7.480], ["M6", 7.080, 7.480], ["M6", 9.080, 7.480], ["M6", 11.080, 7.480], ["M6", 13.080, 7.480], ["M6", 15.080, 7.480], ["M6", 17.080, 7.480], ["M6", 1.080, 5.880], ["M6", 3.080, 5.880], ["M6", 5.080, 5.880], ["M6", 7.080, 5.880], ["M6", 9.080, 5.880], ["M6", 11.080, 5.880], ["M6", 13.080, 5.880], ["M6", 15.080, 5.880], ["M6", 17.080, 5.880], ["M6", 1.080, 4.280], ["M6", 3.080, 4.280], ["M6", 5.080, 4.280], ["M6", 7.080, 4.280], ["M6", 9.080, 4.280], ["M6", 11.080, 4.280], ["M6", 13.080, 4.280], ["M6", 15.080, 4.280], ["M6", 17.080, 4.280], ["M6", 1.080, 2.680], ["M6", 3.080, 2.680], ["M6", 5.080, 2.680], ["M6", 7.080, 2.680], ["M6", 9.080, 2.680], ["M6", 11.080, 2.680], ["M6", 13.080, 2.680], ["M6", 15.080, 2.680], ["M6", 17.080, 2.680], ["M6", 1.080, 1.080], ["M6", 3.080, 1.080], ["M6", 5.080, 1.080], ["M6", 7.080, 1.080], ["M6", 9.080, 1.080], ["M6", 11.080, 1.080], ["M6", 13.080, 1.080], ["M6", 15.080, 1.080], ["M6", 17.080, 1.080], ["M6", 1.080, 112.940], ["M6", 3.080, 112.940], ["M6", 5.080, 112.940], ["M6", 7.080, 112.940], ["M6", 9.080, 112.940], ["M6", 11.080, 112.940], ["M6", 13.080, 112.940], ["M6", 15.080, 112.940], ["M6", 17.080, 112.940], ["M6", 1.080, 111.340], ["M6", 3.080, 111.340], ["M6", 5.080, 111.340], ["M6", 7.080, 111.340], ["M6", 9.080, 111.340], ["M6", 11.080, 111.340], ["M6", 13.080, 111.340], ["M6", 15.080, 111.340], ["M6", 17.080, 111.340], ["M6", 1.080, 109.740], ["M6", 3.080, 109.740], ["M6", 5.080, 109.740], ["M6", 7.080, 109.740], ["M6", 9.080, 109.740], ["M6", 11.080, 109.740], ["M6", 13.080, 109.740], ["M6", 15.080, 109.740], ["M6", 17.080, 109.740], ["M6", 1.080, 108.140], ["M6", 3.080, 108.140], ["M6", 5.080, 108.140], ["M6", 7.080, 108.140], ["M6", 9.080, 108.140], ["M6", 11.080, 108.140], ["M6", 13.080, 108.140], ["M6", 15.080, 108.140], ["M6", 17.080, 108.140], ["M6", 1.080, 106.540], ["M6", 3.080, 106.540], ["M6", 5.080, 106.540], ["M6", 7.080, 106.540], ["M6", 9.080, 106.540], ["M6", 11.080, 106.540], ["M6", 13.080, 106.540], ["M6", 15.080, 106.540], ["M6", 17.080, 106.540], ["M6", 1.080, 104.940], ["M6", 3.080, 104.940], ["M6", 5.080, 104.940], ["M6", 7.080, 104.940], ["M6", 9.080, 104.940], ["M6", 11.080, 104.940], ["M6", 13.080, 104.940], ["M6", 15.080, 104.940], ["M6", 17.080, 104.940], ["M6", 1.080, 103.340], ["M6", 3.080, 103.340], ["M6", 5.080, 103.340], ["M6", 7.080, 103.340], ["M6", 9.080, 103.340], ["M6", 11.080, 103.340], ["M6", 13.080, 103.340], ["M6", 15.080, 103.340], ["M6", 17.080, 103.340], ["M6", 1.080, 101.740], ["M6", 3.080, 101.740], ["M6", 5.080, 101.740], ["M6", 7.080, 101.740], ["M6", 9.080, 101.740], ["M6", 11.080, 101.740], ["M6", 13.080, 101.740], ["M6", 15.080, 101.740], ["M6", 17.080, 101.740], ["M6", 1.080, 100.140], ["M6", 3.080, 100.140], ["M6", 5.080, 100.140], ["M6", 7.080, 100.140], ["M6", 9.080, 100.140], ["M6", 11.080, 100.140], ["M6", 13.080, 100.140], ["M6", 15.080, 100.140], ["M6", 17.080, 100.140], ["M6", 1.080, 98.540], ["M6", 3.080, 98.540], ["M6", 5.080, 98.540], ["M6", 7.080, 98.540], ["M6", 9.080, 98.540], ["M6", 11.080, 98.540], ["M6", 13.080, 98.540], ["M6", 15.080, 98.540], ["M6", 17.080, 98.540], ["M6", 1.080, 96.940], ["M6", 3.080, 96.940], ["M6", 5.080, 96.940], ["M6", 7.080, 96.940], ["M6", 9.080, 96.940], ["M6", 11.080, 96.940], ["M6", 13.080, 96.940], ["M6", 15.080, 96.940], ["M6", 17.080, 96.940], ["M6", 1.080, 95.340], ["M6", 3.080, 95.340], ["M6", 5.080, 95.340], ["M6", 7.080, 95.340], ["M6", 9.080, 95.340], ["M6", 11.080, 95.340], ["M6", 13.080, 95.340], ["M6", 15.080, 95.340], ["M6", 17.080, 95.340], ["M6", 47.224, 62.940], ["M6", 49.224, 62.940], ["M6", 51.224, 62.940], ["M6", 53.224, 62.940], ["M6", 55.224, 62.940], ["M6", 57.224, 62.940], ["M6", 59.224, 62.940], ["M6", 61.224, 62.940], ["M6", 63.224, 62.940], ["M6", 65.224, 62.940], ["M6", 67.224, 62.940], ["M6", 47.224, 61.340], ["M6", 49.224, 61.340], ["M6", 51.224, 61.340], ["M6", 53.224, 61.340], ["M6", 55.224, 61.340], ["M6", 57.224, 61.340], ["M6", 59.224, 61.340], ["M6", 61.224, 61.340], ["M6", 63.224, 61.340], ["M6", 65.224, 61.340], ["M6", 67.224, 61.340], ["M6", 47.224, 59.740], ["M6", 49.224, 59.740], ["M6", 51.224, 59.740], ["M6", 53.224, 59.740], ["M6", 55.224, 59.740], ["M6", 57.224, 59.740], ["M6", 59.224, 59.740], ["M6", 61.224, 59.740], ["M6", 63.224, 59.740], ["M6", 65.224, 59.740], ["M6", 67.224, 59.740], ["M6", 47.224, 58.140], ["M6", 49.224, 58.140], ["M6", 51.224, 58.140], ["M6", 53.224, 58.140], ["M6", 55.224, 58.140], ["M6", 57.224, 58.140], ["M6", 59.224, 58.140], ["M6", 61.224, 58.140], ["M6", 63.224, 58.140], ["M6", 65.224, 58.140], ["M6", 67.224, 58.140], ["M6", 47.224, 56.540], ["M6", 49.224, 56.540], ["M6", 51.224, 56.540], ["M6", 53.224, 56.540], ["M6", 55.224, 56.540], ["M6", 57.224, 56.540], ["M6", 59.224, 56.540], ["M6", 61.224, 56.540], ["M6", 63.224, 56.540], ["M6", 65.224, 56.540], ["M6", 67.224, 56.540], ["M6", 47.224, 54.940], ["M6", 49.224, 54.940], ["M6", 51.224, 54.940], ["M6", 53.224, 54.940], ["M6", 55.224, 54.940], ["M6", 57.224, 54.940], ["M6", 59.224, 54.940], ["M6", 61.224, 54.940], ["M6", 63.224, 54.940], ["M6", 65.224, 54.940], ["M6", 67.224, 54.940], ["M6", 47.224, 53.340], ["M6", 49.224, 53.340], ["M6", 51.224, 53.340], ["M6", 53.224, 53.340], ["M6", 55.224, 53.340], ["M6", 57.224, 53.340], ["M6", 59.224, 53.340], ["M6", 61.224, 53.340], ["M6", 63.224, 53.340], ["M6", 65.224, 53.340], ["M6", 67.224, 53.340], ["M6", 47.224, 51.740], ["M6", 49.224, 51.740], ["M6", 51.224, 51.740], ["M6", 53.224, 51.740], ["M6", 55.224, 51.740], ["M6", 57.224, 51.740], ["M6", 59.224, 51.740], ["M6", 61.224, 51.740], ["M6", 63.224, 51.740], ["M6", 65.224, 51.740], ["M6", 67.224, 51.740], ["M6", 47.224, 50.140], ["M6", 49.224, 50.140], ["M6", 51.224, 50.140], ["M6", 53.224, 50.140], ["M6", 55.224, 50.140], ["M6", 57.224, 50.140], ["M6", 59.224, 50.140], ["M6", 61.224, 50.140], ["M6", 63.224, 50.140], ["M6", 65.224, 50.140], ["M6", 67.224, 50.140], ["M6", 47.224, 48.540], ["M6", 49.224, 48.540], ["M6", 51.224, 48.540], ["M6", 53.224, 48.540], ["M6", 55.224, 48.540], ["M6", 57.224, 48.540], ["M6", 59.224, 48.540], ["M6", 61.224, 48.540], ["M6", 63.224, 48.540], ["M6", 65.224, 48.540], ["M6", 67.224, 48.540], ["M6", 47.224, 46.940], ["M6", 49.224, 46.940], ["M6", 51.224, 46.940], ["M6", 53.224, 46.940], ["M6", 55.224, 46.940], ["M6", 57.224, 46.940], ["M6", 59.224, 46.940], ["M6", 61.224, 46.940], ["M6", 63.224, 46.940], ["M6", 65.224, 46.940], ["M6", 67.224, 46.940], ["M6", 47.224, 45.340], ["M6", 49.224, 45.340], ["M6", 51.224, 45.340], ["M6", 53.224, 45.340], ["M6", 55.224, 45.340], ["M6", 57.224, 45.340], ["M6", 59.224, 45.340], ["M6", 61.224, 45.340], ["M6", 63.224, 45.340], ["M6", 65.224, 45.340], ["M6", 67.224, 45.340]]
